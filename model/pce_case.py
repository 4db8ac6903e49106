#!/usr/bin/env python3
"""Case files of the Pignut-PCE testbench, and a checker that compares them
with the reference model.

    python3 model/pce_case.py tests/cases/grid16 [more cases]
    python3 model/pce_case.py --records tests/cases/errors

Each argument is a case prefix (directory and name, without the extension).
The exit code is 1 when any file is missing, malformed or differs from the
model.
"""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pce_model  # noqa: E402

NO_ERROR = (1 << 48) - 1

DIGITS = {
    "idx": 66,
    "vtx": 36,
    "err": 12,
    "exp": 156,
    "done": 9,
    "len": 8,
}


@dataclass
class Case:
    index_beats: list
    vertex_beats: list
    errors: list


def _format(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def expected_files(case, result):
    lines = result.lines()
    done = result.done()
    errors = sorted(case.errors)
    return {
        "idx": _format((beat.pack() for beat in case.index_beats), DIGITS["idx"]),
        "vtx": _format((beat.pack() for beat in case.vertex_beats), DIGITS["vtx"]),
        "err": _format(errors or [NO_ERROR], DIGITS["err"]),
        "exp": _format((address << 576 | strobe << 512 | data
                        for address, strobe, data in lines), DIGITS["exp"]),
        "done": _format((int(error) << 32 | draw_id for draw_id, error in done),
                        DIGITS["done"]),
        "len": _format([len(case.index_beats), len(case.vertex_beats),
                        len(lines), len(done), len(errors)], DIGITS["len"]),
    }


def write_case(directory, name, case, result):
    for kind, text in expected_files(case, result).items():
        (Path(directory) / f"{name}.{kind}.hex").write_text(text)


def read_values(path, digits):
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if len(line) != digits or line != line.lower():
            raise ValueError(f"{path}:{number}: expected {digits} lower-case hex digits")
        values.append(int(line, 16))
    return values


def read_case(prefix):
    prefix = str(prefix)
    values = {kind: read_values(f"{prefix}.{kind}.hex", digits)
              for kind, digits in DIGITS.items()}
    if len(values["len"]) != 5:
        raise ValueError(f"{prefix}.len.hex: expected five counts")

    counts = dict(zip(["idx", "vtx", "exp", "done", "err"], values["len"]))
    for kind, count in counts.items():
        held = len(values[kind])
        if kind == "err" and count == 0:
            if values["err"] != [NO_ERROR]:
                raise ValueError(f"{prefix}.err.hex: expected ffffffffffff alone")
        elif held != count:
            raise ValueError(f"{prefix}.{kind}.hex holds {held} lines, "
                             f"{prefix}.len.hex says {count}")

    case = Case(index_beats=[pce_model.IndexBeat.unpack(bits) for bits in values["idx"]],
                vertex_beats=[pce_model.VertexBeat.unpack(bits) for bits in values["vtx"]],
                errors=values["err"][:counts["err"]])
    return case, values


def check(prefix, show_records=False):
    """Compare one case's files with the model. Returns a list of faults."""
    try:
        case, values = read_case(prefix)
        result = pce_model.run(case.index_beats, case.vertex_beats, case.errors)
    except (OSError, ValueError) as fault:
        return [str(fault)]

    if show_records:
        for draw in result.draws:
            words = " ".join(f"{word:x}" for word in draw.record())
            print(f"{prefix}: draw {draw.config.draw_id:08x} "
                  f"base {draw.config.base:012x} error {int(draw.error)} record {words}")

    faults = []
    for kind, text in expected_files(case, result).items():
        held = Path(f"{prefix}.{kind}.hex").read_text()
        if held != text:
            faults.append(f"{prefix}.{kind}.hex differs from the model")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("prefixes", nargs="+", metavar="CASE")
    parser.add_argument("--records", action="store_true",
                        help="print the argument record of every draw")
    arguments = parser.parse_args()

    failed = 0
    for prefix in arguments.prefixes:
        faults = check(prefix, arguments.records)
        for fault in faults:
            print(f"FAIL {fault}")
        if faults:
            failed += 1
        else:
            print(f"ok   {prefix}")
    print(f"{len(arguments.prefixes) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
