# ==============================================================================
# selftest.py : fault grade of the hand-made netlist against expected classes
# ==============================================================================
"""Fault grade of the hand-made netlist against its expected classes."""

import copy
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import atpg  # noqa: E402
import circuit  # noqa: E402
import faultsim  # noqa: E402
import protocol  # noqa: E402
from circuit import ModelError  # noqa: E402

CASE = pathlib.Path(__file__).resolve().parents[1] / "cases" / "fault_grade"
CHAINS = 2
SHOWN = 12


def read_expected(path):
    expected = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("0", "1") or fields[2] not in faultsim.CLASSES \
                or not (fields[3] == "-" or fields[3].isdigit()) \
                or (fields[2] in ("DT", "DR")) != fields[3].isdigit():
            raise ModelError(f"{path}:{number}: expected 'pin value class first-pattern'")
        key = (fields[0], int(fields[1]))
        if key in expected:
            raise ModelError(f"{path}:{number}: {fields[0]} stuck-at-{fields[1]} listed twice")
        expected[key] = f"{fields[2]} {fields[3]}"
    return expected


# Every uncollapsed fault with the class of its group
# MBIST rule cases: pin, stuck value and whether March C- finds it
MBIST_CASES = [
    ("A_BIST_DIN[3]", 0, True), ("B_BIST_DIN[31]", 1, True), ("A_BIST_ADDR[8]", 1, True),
    ("A_BIST_WEN", 0, True), ("B_BIST_CLK", 1, True), ("A_DOUT[5]", 1, True), ("A_BIST_MEN", 0, True),
    ("A_BIST_EN", 0, True), ("A_BIST_EN", 1, False), ("B_BIST_MEN", 1, False), ("A_DIN[0]", 0, False),
    ("A_ADDR[2]", 1, False), ("A_MEN", 0, False), ("A_BIST_BM[4]", 0, False), ("A_CLK", 0, False),
]


def mbist_differences(rules=None):
    return [f"{pin} stuck-at-{value}: DM {not found}, expected {found}"
            for pin, value, found in MBIST_CASES if faultsim.mbist_rule(pin, value, rules) != found]


def graded_classes(library, shift_scan_en=1):
    model = faultsim.Model(CASE / "ttm_chip.v", CASE / "scan_chains.txt", library=library)
    model.add_chunk(protocol.patterns.read_pattern_set(CASE / "patterns.txt"), 0)
    if shift_scan_en != 1:
        # Planted: the shift frame is evaluated with scan_en at its capture value
        original = faultsim.faultlib.set_net

        def planted(frame, high, low, name, value, mask):
            original(frame, high, low, name, 0 if name == "scan_en" else value, mask)
        faultsim.faultlib.set_net = planted
    try:
        grade = faultsim.Grade(model, threads=1)
    finally:
        if shift_scan_en != 1:
            faultsim.faultlib.set_net = original
    before = dict(grade.classes)
    atpg.prove_faults(model, grade)
    for fault, status in list(grade.classes.items()):
        if status != before[fault]:
            grade.classes[fault] = before[fault]
            grade.accept_proof(fault, status[0], status[1])
    classes = {}
    for representative, members in grade.faults.groups.items():
        status, _, found = grade.classes[representative]
        for fault in members:
            classes[grade.faults.describe(fault)] = f"{status} {'-' if found is None else found}"
    return classes, grade


def differences(classes, expected):
    lines = []
    for key in sorted(set(classes) | set(expected)):
        got, want = classes.get(key, "missing"), expected.get(key, "missing")
        if got != want:
            lines.append(f"{key[0]} stuck-at-{key[1]}: graded {got}, expected {want}")
    return lines


def run():
    if atpg.pysat is None:
        print("FAIL python-sat is not installed, so the redundant faults cannot be proven", file=sys.stderr)
        return 1
    protocol.use_chain_count(CHAINS)
    expected = read_expected(CASE / "expected.txt")
    library = circuit.read_liberty(circuit.liberty_path())
    passed = failed = 0

    classes, grade = graded_classes(library)
    counts = grade.counts(lambda fault: len(grade.faults.groups[fault]))
    print("the hand-made case has no run of the netlist simulator, so its fault-free check is not made")
    print(f"hand-made case: {len(classes)} faults, {len(grade.faults.representatives)} collapsed, "
          + ", ".join(f"{name} {counts[name]}" for name in ("DT", "DF", "UT", "ND")))
    wrong = differences(classes, expected)
    if wrong:
        failed += 1
        print(f"FAIL {len(wrong)} classes differ from {CASE / 'expected.txt'}:\n  " + "\n  ".join(wrong[:SHOWN]))
    else:
        passed += 1
        print("every class as expected")

    # Planted: the NAND2 computes AND in a copy of the cell table
    planted = copy.deepcopy(library)
    cell = planted["sg13g2_nand2_1"]
    cell.outputs["Y"] = ("and", ("var", "A"), ("var", "B"))
    caught = differences(graded_classes(planted)[0], expected)
    if caught:
        passed += 1
        print(f"caught as intended: sg13g2_nand2_1 as AND changes {len(caught)} classes, "
              f"for example {caught[0]}")
    else:
        failed += 1
        print("FAIL planted fault missed: a wrong NAND2 function leaves every class as expected")

    # Planted: the shift frame evaluated with scan_en at 0
    caught = differences(graded_classes(library, shift_scan_en=0)[0], expected)
    if caught:
        passed += 1
        print(f"caught as intended: a shift frame with scan_en at 0 changes {len(caught)} classes, "
              f"for example {caught[0]}")
    else:
        failed += 1
        print("FAIL planted fault missed: a shift frame with scan_en at 0 leaves every class as expected")

    # MBIST rule, then planted: BIST_EN and BIST_MEN at 1 counted as DM
    wrong = mbist_differences()
    if wrong:
        failed += 1
        print(f"FAIL MBIST rule: {wrong[0]}")
    else:
        passed += 1
        print(f"MBIST rule as expected on {len(MBIST_CASES)} pins")
    planted_rules = faultsim.MBIST_PINS + [(re.compile(r"^[AB]_BIST_(EN|MEN)$"), (1,))]
    caught = mbist_differences(planted_rules)
    if caught:
        passed += 1
        print(f"caught as intended: BIST_EN and BIST_MEN at 1 counted as DM, {caught[0]}")
    else:
        failed += 1
        print("FAIL planted fault missed: BIST_EN at 1 counted as DM went unnoticed")

    # Planted: one expected class changed
    changed = dict(expected)
    key = sorted(key for key, status in expected.items() if status.startswith("DT"))[0]
    changed[key] = "ND -"
    caught = differences(classes, changed)
    if caught:
        passed += 1
        print(f"caught as intended: expected class changed, {caught[0]}")
    else:
        failed += 1
        print("FAIL planted fault missed: a changed expected class went unnoticed")

    print(f"fault grade self-test: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1
