#!/usr/bin/env python3
"""Compare the classes that the thresh bench received with the reference model, frame by frame."""

import argparse
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import chenille_model  # noqa: E402


def read_dump(path):
    frames = []
    outputs = {}
    cancelled = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "frame":
            number, width, height, level, offset, followed = (int(value) for value in fields[1:])
            frames.append({"number": number, "width": width, "height": height, "level": level,
                           "offset": offset, "followed": followed, "words": []})
        elif fields[0] == "word":
            frames[-1]["words"].append(int(fields[1]))
        elif fields[0] == "pixel":
            number, x, y, pixel_class, invalid = (int(value) for value in fields[1:])
            output = outputs.setdefault(number, {"pixels": {}, "marks": {}, "end": None})
            output["pixels"][(x, y)] = pixel_class
            output["marks"][(x, y)] = invalid
        elif fields[0] == "end":
            number, invalid = (int(value) for value in fields[1:])
            outputs.setdefault(number, {"pixels": {}, "marks": {}, "end": None})["end"] = invalid
        elif fields[0] == "cancel":
            cancelled.add(int(fields[1]))
        else:
            raise ValueError(f"unparsed line: {line}")
    # A frame cut by a reset has no defined output
    frames = [frame for frame in frames if frame["number"] not in cancelled]
    return frames, outputs


def check_frame(frame, output):
    settings = chenille_model.Settings(bg_level=frame["level"], offset=frame["offset"],
                                       frame_width=frame["width"], frame_height=frame["height"], enable=True)
    words = list(frame["words"])
    if frame["followed"]:
        words.append(chenille_model.WORD_FRAME_START)
    outcome = chenille_model.run_stream(words, settings)
    if not outcome.frames:
        return ["the model closed no frame"]
    result = outcome.frames[0]
    faults = []
    pixels = output["pixels"]
    for (x, y), pixel_class in pixels.items():
        if pixel_class != int(result.classes[y, x]):
            faults.append(f"({x}, {y}): class {pixel_class}, model {int(result.classes[y, x])}")
    ball_y, ball_x = numpy.nonzero(result.classes != chenille_model.CLASS_BACKGROUND)
    for x, y in zip(ball_x, ball_y):
        if (int(x), int(y)) not in pixels:
            faults.append(f"({x}, {y}): class {int(result.classes[y, x])} in the model, not sent")
    expected_invalid = int(result.error_row is not None)
    if output["end"] != expected_invalid:
        faults.append(f"FRAME_END invalid {output['end']}, model {expected_invalid}")

    # After a short or long line every word from output row r - 4 on is marked invalid
    for (x, y), invalid in output["marks"].items():
        marked = int(result.line_error_row is not None and y >= result.line_error_row - 4)
        if invalid != marked:
            faults.append(f"({x}, {y}): invalid {invalid}, model {marked}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    arguments = parser.parse_args()
    frames, outputs = read_dump(arguments.dump)
    passed = 0
    failed = 0
    for frame in frames:
        output = outputs.get(frame["number"])
        faults = ["no output"] if output is None else check_frame(frame, output)
        if faults:
            failed += 1
            print(f"frame {frame['number']}: {len(faults)} faults, first: {faults[0]}")
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not frames else 0


if __name__ == "__main__":
    sys.exit(main())
