import argparse
import collections
import pathlib

PATCH_SIZE = 32
PIXELS = PATCH_SIZE * PATCH_SIZE
BINS = 32
TAPS = 8
MAX_START_BIN = BINS - TAPS
DEPTH_MAX = 256 * MAX_START_BIN

LOG_TABLE = (
    0, 5, 10, 15, 19, 22, 26, 29, 32, 35, 37, 40, 42, 45, 47, 49,
    51, 53, 54, 56, 58, 59, 61, 63, 64, 65, 67, 68, 69, 71, 72, 73,
    74, 75, 77, 78, 79, 80, 81, 82, 83, 84, 85, 86, 86, 87, 88, 89,
    90, 91, 91, 92, 93, 94, 95, 95, 96, 97, 97, 98, 99, 99, 100, 101,
)

# how often each named clamp engaged, for the coverage of the vectors
clamp_counts = collections.Counter()


def clamp(value, low, high, name=None):
    if name and value < low:
        clamp_counts[name + " low"] += 1
    if name and value > high:
        clamp_counts[name + " high"] += 1
    return min(max(value, low), high)


def config_from_registers(registers):
    passes, background, rho, limit, init_refl, template_low, template_high = registers[:7]
    template = [(template_low >> 8 * j) & 255 for j in range(4)]
    template += [(template_high >> 8 * j) & 255 for j in range(4)]
    return {
        "passes": passes & 63,
        "background": background & 15,
        "penalty": rho & 255,
        "limit": limit & 255,
        "init_refl": init_refl & 0xFFFF,
        "template": template,
    }


def unpack_histogram(word):
    return [(word >> 8 * k) & 255 for k in range(BINS)]


def pack_state(state):
    depth, refl, consensus, dual = state
    return (dual & 0xFFFF) << 48 | consensus << 32 | refl << 16 | depth


def unpack_state(word):
    dual = (word >> 48) & 0xFFFF
    if dual >= 32768:
        dual -= 65536
    return (word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF, dual)


def start_values(config, state, first_pass):
    if first_pass:
        return (0, config["init_refl"], 0, 0)
    return state


# table: the log table, LOG_TABLE unless a test moves one of its entries
def weights(refl, template, background, table=LOG_TABLE):
    return [table[clamp((refl * tap) >> (8 + background), 0, 63, "index")] for tap in template]


def candidates(depth, first_pass, count):
    if first_pass:
        return [c * MAX_START_BIN // (count - 1) for c in range(count)]
    base = clamp((depth >> 8) - count // 2, 0, MAX_START_BIN + 1 - count, "base")
    return [base + c for c in range(count)]


def penalty(position, consensus, dual, rho):
    error = 256 * position - (consensus - dual)
    q = clamp(error >> 4, -1023, 1023, "q")
    return (rho * q * q) >> 10


def candidate_scores(config, histogram, start, first_pass, count, table=LOG_TABLE):
    depth, refl, consensus, dual = start
    w = weights(refl, config["template"], config["background"], table)
    positions = candidates(depth, first_pass, count)
    scores = []
    for position in positions:
        correlation = sum(wj * hj for wj, hj in zip(w, histogram[position:position + TAPS]))
        if first_pass:
            scores.append(correlation)
        else:
            scores.append(correlation - penalty(position, consensus, dual, config["penalty"]))
    return positions, scores


def depth_step(config, histogram, start, first_pass, count, table=LOG_TABLE):
    refl = start[1]
    positions, scores = candidate_scores(config, histogram, start, first_pass, count, table)

    # list.index gives the lowest c among equal scores
    best = scores.index(max(scores))
    if scores.count(scores[best]) > 1:
        clamp_counts["tie"] += 1
    position = positions[best]
    window = sum(histogram[position:position + TAPS])
    return 256 * position, (3 * refl + 32 * window) >> 2


def smooth_line(depths, duals, limit):
    x = [clamp(d + u, -32768, 32767, "x") for d, u in zip(depths, duals)]
    last = len(x) - 1
    result = []
    for i in range(len(x)):
        left = x[i - 1] if i > 0 else x[1]
        right = x[i + 1] if i < last else x[last - 1]
        mean = (left + right) >> 1
        correction = clamp(mean - x[i], -16 * limit, 16 * limit, "correction")
        consensus = clamp(x[i] + correction, 0, DEPTH_MAX, "consensus")
        dual = clamp(duals[i] + depths[i] - consensus, -32768, 32767, "dual")
        result.append((consensus, dual))
    return result


def line_pixels(pass_index, line):
    if pass_index % 2 == 0:
        return [line * PATCH_SIZE + i for i in range(PATCH_SIZE)]
    return [i * PATCH_SIZE + line for i in range(PATCH_SIZE)]


def run_pass(config, histograms, states, pass_index, count, table=LOG_TABLE):
    first_pass = pass_index == 0
    new_states = [None] * PIXELS
    for line in range(PATCH_SIZE):
        pixels = line_pixels(pass_index, line)
        starts = [start_values(config, states[p], first_pass) for p in pixels]
        steps = [depth_step(config, histograms[p], s, first_pass, count, table) for p, s in zip(pixels, starts)]
        smoothed = smooth_line([d for d, a in steps], [s[3] for s in starts], config["limit"])
        for p, (d, a), (z, u) in zip(pixels, steps, smoothed):
            new_states[p] = (d, a, z, u)
    return new_states


def run_patch(registers, histograms, count, on_pass=None, table=LOG_TABLE):
    config = config_from_registers(registers)
    if config["passes"] == 0:
        raise ValueError("pass count 0 has no result")
    states = [None] * PIXELS
    for pass_index in range(config["passes"]):
        states = run_pass(config, histograms, states, pass_index, count, table)
        if on_pass:
            on_pass(pass_index, states)
    return [pack_state(s) for s in states]


def split_stream(beats):
    patches = []
    errors = 0
    current = []
    discarding = False
    for data, last in beats:
        if discarding:
            discarding = not last
            continue
        current.append(data)
        if last:
            if len(current) == PIXELS:
                patches.append(current)
            else:
                errors += 1
            current = []
        elif len(current) == PIXELS:
            errors += 1
            current = []
            discarding = True
    return patches, errors


def read_hex(path):
    lines = pathlib.Path(path).read_text().split("\n")
    return [int(line, 16) for line in (raw.strip() for raw in lines) if line and not line.startswith("//")]


def read_num_candidates(root):
    for line in (root / "rtl" / "pdr_pkg.sv").read_text().split("\n"):
        words = line.replace(";", " ").split()
        if words[:4] == ["localparam", "int", "NUM_CANDIDATES", "="]:
            return int(words[4])
    raise ValueError("NUM_CANDIDATES not found in rtl/pdr_pkg.sv")


def trace_pixel(config, histogram, start, pass_index, count):
    first_pass = pass_index == 0
    depth, refl, consensus, dual = start
    w = weights(refl, config["template"], config["background"])
    lines = [f"pass {pass_index} start d {depth} a {refl} z {consensus} u {dual}", f"  w {w}"]
    for c, position in enumerate(candidates(depth, first_pass, count)):
        window = histogram[position:position + TAPS]
        correlation = sum(wj * hj for wj, hj in zip(w, window))
        pen = 0 if first_pass else penalty(position, consensus, dual, config["penalty"])
        lines.append(f"  c {c} pos {position} corr {correlation} win {sum(window)} pen {pen} score {correlation - pen}")
    return lines


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="run the model on a case and dump the state after every pass")
    parser.add_argument("case", type=pathlib.Path, help="case folder with config.hex and hist.hex")
    parser.add_argument("--pixel", type=int, nargs=2, metavar=("ROW", "COLUMN"), help="also trace the depth step of one pixel")
    args = parser.parse_args()

    registers = read_hex(args.case / "config.hex")
    words = read_hex(args.case / "hist.hex")
    count = read_num_candidates(root)
    config = config_from_registers(registers)
    out_dir = root / "build" / "model" / args.case.resolve().name
    out_dir.mkdir(parents=True, exist_ok=True)

    results = []
    trace = []
    for patch in range(registers[7]):
        histograms = [unpack_histogram(w) for w in words[patch * PIXELS:(patch + 1) * PIXELS]]
        previous = [None] * PIXELS

        def dump(pass_index, states):
            if args.pixel:
                pixel = args.pixel[0] * PATCH_SIZE + args.pixel[1]
                start = start_values(config, previous[pixel], pass_index == 0)
                steps = trace_pixel(config, histograms[pixel], start, pass_index, count)
                trace.extend([f"patch {patch} {steps[0]}"] + steps[1:])
                trace.append("  result d {} a {} z {} u {}".format(*states[pixel]))
            previous[:] = states
            lines = "".join(f"{pack_state(s):016x}\n" for s in states)
            (out_dir / f"patch{patch}_pass{pass_index:02d}.hex").write_text(lines)

        results += run_patch(registers, histograms, count, dump)
    if args.pixel:
        (out_dir / "pixel.txt").write_text("\n".join(trace) + "\n")

    expected_path = args.case / "result.hex"
    if expected_path.exists():
        expected = read_hex(expected_path)
        mismatches = sum(1 for a, b in zip(results, expected) if a != b) + abs(len(results) - len(expected))
        print(f"{mismatches} words differ from {expected_path}")
    print(f"per-pass states in {out_dir}")


if __name__ == "__main__":
    main()
