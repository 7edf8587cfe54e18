# Reference model command line

import argparse
import json
import sys

from . import rs
from .detect import DetectorConfig
from .interleave import ConfigError, LineConfig
from .line import Symbol, run_line


def parse_hex(text):
    text = "".join(text.split())
    if len(text) % 2:
        raise SystemExit("hex input needs an even number of digits")
    return list(bytes.fromhex(text))


def parse_list(text):
    return [int(x) for x in text.split(",") if x.strip()] if text else []


def command_encode(args):
    message = parse_hex(" ".join(args.hex))
    print(bytes(rs.encode(message, args.parity)).hex())
    return 0


def command_decode(args):
    received = parse_hex(" ".join(args.hex))
    erased = [0] * len(received)
    for t in parse_list(args.erase):
        erased[t] = 1
    missing = [int(args.missing)] * len(received)
    result = rs.decode(received, erased, args.parity, missing)
    for t, (value, status) in enumerate(zip(result.data, result.status)):
        print(f"{t:3d} {received[t]:02x} {erased[t]} {value:02x} {status >> 8:02x}")
    print(f"erasures {result.erasures} drop {int(result.erasure_drop)} "
          f"solver_failure {int(result.solver_failure)} chien_failure {int(result.chien_failure)} "
          f"zero_derivative {int(result.zero_derivative)} fixed {result.bytes_fixed}")
    return 0


def command_check(args):
    config = LineConfig(ileave=args.ileave, depth=args.depth, length=args.length,
                        parity=args.parity, delay=args.delay)
    problems = config.problems()
    for problem in problems:
        print(f"illegal: {problem}")
    if not problems:
        print(f"legal, L = {config.latency}")
    return 1 if problems else 0


def command_line(args):
    with open(args.file) as handle:
        spec = json.load(handle)
    config = LineConfig(**spec["config"])
    detector = DetectorConfig(**spec.get("detector", {}))
    symbols = []
    for item in spec["symbols"]:
        symbols.append(Symbol(data=parse_hex(item["data"]), errors=item.get("errors"),
                              erased=item.get("erased", False), timing=item.get("timing", "normal")))
    try:
        result = run_line(config, symbols, detector)
    except ConfigError as error:
        print(f"illegal configuration: {error}")
        return 1
    for value in result.output:
        print(f"{value & 0xFF:02x} {value >> 8:02x}")
    for name, count in result.counters.items():
        print(f"{name} {count}")
    if result.stalled:
        print("stalled: a byte due to leave still waits for its verdict")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="rsd", description="Bowhead-RSD reference model")
    sub = parser.add_subparsers(dest="command", required=True)

    encode = sub.add_parser("encode", help="append R parity bytes to a message")
    encode.add_argument("--parity", type=int, required=True)
    encode.add_argument("hex", nargs="+")
    encode.set_defaults(run=command_encode)

    decode = sub.add_parser("decode", help="decode one codeword and print byte and status")
    decode.add_argument("--parity", type=int, required=True)
    decode.add_argument("--erase", default="", help="comma-separated byte indices flagged as erased")
    decode.add_argument("--missing", action="store_true", help="flag a defaulted verdict in the codeword")
    decode.add_argument("hex", nargs="+")
    decode.set_defaults(run=command_decode)

    check = sub.add_parser("check", help="check a line configuration against the legality rules")
    for name, default in (("ileave", 1), ("depth", 1), ("length", 64), ("parity", 16), ("delay", 0)):
        check.add_argument(f"--{name}", type=int, default=default)
    check.set_defaults(run=command_check)

    line = sub.add_parser("line", help="run a line from a JSON description of its symbols")
    line.add_argument("file")
    line.set_defaults(run=command_line)

    args = parser.parse_args(argv)
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
