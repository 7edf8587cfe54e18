# Decoder vector file

import pathlib

import gen_rs_cases

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "rs_cases.txt"


def test_file_decodes_to_its_expected_output():
    text = CASES.read_text()
    count = gen_rs_cases.check(text)
    assert 55 <= count <= 80
    assert len(text.encode()) < 300 * 1024
    print(f"{count} cases in {CASES.name} match the model")


def test_file_is_current():
    assert CASES.read_text() == gen_rs_cases.render(gen_rs_cases.build_cases())


def test_file_covers_the_failure_kinds():
    cases = gen_rs_cases.parse(CASES.read_text())
    uncorrectable = 0x02
    kinds = {"all bytes flagged": 0, "last byte flagged": 0, "erasure drop": 0, "at limit": 0, "beyond": 0}
    for length, parity, erasures, errors, rows in cases:
        flags = [bool(row[3] & uncorrectable) for row in rows]
        if all(flags):
            kinds["all bytes flagged"] += 1
        elif flags == [False] * (length - 1) + [True]:
            kinds["last byte flagged"] += 1
        if erasures > parity:
            kinds["erasure drop"] += 1
        elif parity and 2 * errors + erasures == parity:
            kinds["at limit"] += 1
        elif 2 * errors + erasures > parity:
            kinds["beyond"] += 1
    print(kinds)
    assert all(kinds.values())
    for length in (32, 64, 128, 255):
        for parity in (0, 2, 8, 16):
            assert any(c[0] == length and c[1] == parity for c in cases)


def test_parser_rejects_bad_lines():
    good = "# header\nC 32 0 0 0\n" + "00 0 00 80\n" * 32 + "E\n"
    assert len(gen_rs_cases.parse(good)) == 1
    for bad in (good.replace("E\n", ""), good.replace("00 0 00 80\n", "00 0 00\n", 1),
                good + "C 32 0 0 0\n", good.replace("C 32", "C 33")):
        try:
            gen_rs_cases.parse(bad)
        except ValueError:
            continue
        raise AssertionError(f"accepted: {bad[:40]!r}")
