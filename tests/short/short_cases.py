import argparse
import os
import sys

# Flags of a candidate's last coefficient beat, in stimulus bits [103:100]
FLAG_MEASURE = 1
FLAG_ALONE = 2
FLAG_BEHIND_LONG = 4
FLAG_BEHIND_SHORT = 8


def send(stream, g, short, flags=0):
    candidate = g.random_candidate(stream, short=short)
    for data in candidate.beats():
        stream.beat(data)
    stream.entries[-1] |= flags << 100


def run_stream(stream, g):
    """A sustained stream of short candidates, measured after the first three."""
    g.standard_load(stream)
    send(stream, g, short=False)
    stream.drain()
    for index in range(32):
        flags = FLAG_BEHIND_SHORT if index > 0 else FLAG_ALONE
        if index >= 3:
            flags |= FLAG_MEASURE
        send(stream, g, short=True, flags=flags)
    stream.finish()


def run_mixed(stream, g):
    """Short candidates alone, behind long ones and behind short ones."""
    g.standard_load(stream)

    # alone, with the engine idle
    for _ in range(4):
        send(stream, g, short=True, flags=FLAG_ALONE)
        stream.drain()

    # behind long candidates, in every short pattern
    for pattern in ("LS", "LSS", "LLS", "LSLS", "LLSS", "SLS", "LSSS", "LLLS", "LSLSLS", "SSLS"):
        previous = None
        for letter in pattern:
            short = letter == "S"
            flags = 0
            if short and previous is None:
                flags = FLAG_ALONE
            elif short:
                flags = FLAG_BEHIND_LONG if previous == "L" else FLAG_BEHIND_SHORT
            send(stream, g, short=short, flags=flags)
            previous = letter
        stream.drain()

    # back to back without a drain
    previous = "L"
    for letter in "SLSSLLSSSLSLLSLSSLLLSSSL":
        short = letter == "S"
        flags = 0
        if short:
            flags = FLAG_BEHIND_LONG if previous == "L" else FLAG_BEHIND_SHORT
        send(stream, g, short=short, flags=flags)
        previous = letter
    stream.finish()


RUNS = {
    "short_stream": run_stream,
    "short_mixed": run_mixed,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="folder holding the model and its case generator")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()
    sys.path.insert(0, os.path.abspath(arguments.model))
    import generate as g

    command = f"python3 tests/short/short_cases.py --model {arguments.model} --seed {arguments.seed}"
    os.makedirs(arguments.out, exist_ok=True)
    for number, (name, build) in enumerate(RUNS.items()):
        stream = g.Stream(name, arguments.seed * 1000 + number)
        build(stream, g)
        stream.write(arguments.out, command)
        shorts = sum(1 for result in stream.results if result.candidate.short)
        print(f"{name}: {len(stream.entries)} entries, {len(stream.results)} results, {shorts} short")


if __name__ == "__main__":
    main()
