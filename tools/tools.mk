# ==============================================================================
# tools.mk : presence of the installed tools
# ==============================================================================

REQUIRED_TOOLS = signoff gatesyn laypnr poppy eqcheck openroad verilator klayout

.PHONY: tools-present

tools-present:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(REQUIRED_TOOLS)"
