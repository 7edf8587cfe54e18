# Command line

import json

from rsd import rs
from rsd.__main__ import main


def test_encode_and_decode(capsys):
    assert main(["encode", "--parity", "4", "0102030405060708090a0b0c0d0e0f101112131415161718191a1b1c"]) == 0
    codeword = capsys.readouterr().out.strip()
    assert list(bytes.fromhex(codeword)) == rs.encode(list(range(1, 29)), 4)
    damaged = codeword[:4] + "ff" + codeword[6:]
    assert main(["decode", "--parity", "4", "--erase", "2", damaged]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert lines[2].split() == ["2", "ff", "1", "03", "8c"]
    assert lines[-1].endswith("fixed 1")


def test_check_reports_illegal_settings(capsys):
    assert main(["check", "--ileave", "64", "--depth", "33", "--length", "64", "--delay", "448"]) == 0
    assert "L = 2464" in capsys.readouterr().out
    assert main(["check", "--ileave", "4", "--depth", "6", "--length", "64"]) == 1
    assert "co-prime" in capsys.readouterr().out


def test_line_from_json(tmp_path, capsys):
    codeword = rs.encode([7] * 30, 2)
    spec = {
        "config": {"ileave": 1, "depth": 1, "length": 32, "parity": 2, "delay": 0},
        "symbols": [{"data": bytes(codeword[:16]).hex(), "erased": False, "timing": "early"},
                    {"data": bytes(codeword[16:]).hex(), "erased": True, "timing": "early"}],
    }
    path = tmp_path / "line.json"
    path.write_text(json.dumps(spec))
    assert main(["line", str(path)]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert len(lines) == 32 + 8
    assert lines[0] == f"{codeword[0]:02x} c0"
    assert "CW_ERASURE_DROP 1" in lines
