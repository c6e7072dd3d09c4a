.. ============================================================================
.. 22_extra_drc_rules.rst : sign-off DRC with the kit's extra rules
.. ============================================================================

======================================
Run 22: DRC with the Kit's Extra Rules
======================================

Every configuration of this project has set ``extra_rules = false``, and a
release run of over 10,000 cells leaves the kit's extra DRC rules out as
well, so no release had met them (review finding C10). Run 22 ran the
sign-off's DRC alone with the extra rules on release 2.0's filled GDS, the
layout of runs 20 and 21, in a configuration of its own
(signoff/ttm_chip_drc.toml, ``signoff run signoff/ttm_chip_drc.toml --only
drc --out build/signoff/drc_extra``).

The command runs the extra rules as one KLayout job on one core, flat, beside
the front-end, back-end, well and density decks. Those four finished within
50 minutes and wrote the same markers as in the record run, which the
command does not count: markers inside the kit's macros and pad cells, and
969 where a bond pad meets its I/O cell (Pad.fR). The extra-rule job had run
for four hours on one core when this record was written, had not finished,
and had written no marker. Its result is therefore not known, and finding
C10 stays open.

The run must be started again at the start of a working day, so that it can
run for as long as it needs, and its items recorded here. No marker of the
main rules needs a fix.
