#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import puffin_model as model  # noqa: E402

CONTEXTS = 8
L1 = 1                                   # arbitration stage
L6 = 6                                   # compare and context state
L7 = 7                                   # next position or a new ray
SHADER_QUEUE = 2
PIN_DELAY = 3                            # reorder buffer read to the pins
WRITE_PATIENCE = 3                       # a tile write takes its bank in its fourth cycle
BOUND = 96


# BANK MAPPING
def bank_words(cell, slot=0):
    cx, cy = cell
    words = {}
    for x in (cx, cx + 1):
        for y in (cy, cy + 1):
            column = x >> 2
            bank = ((y & 1) << 1) | (column & 1)
            words[bank] = (slot << 8) | ((y >> 1) << 3) | (column >> 1)
    return words


def tile_write_banks(index, slot=1):
    # Elevation words take one elevation bank, albedo words two albedo banks
    if index < model.TILE_ELEV_WORDS:
        y, column = index >> 4, index & 15
        return "elev", {((y & 1) << 1) | (column & 1): (slot << 8) | ((y >> 1) << 3) | (column >> 1)}
    j = index - model.TILE_ELEV_WORDS
    y, pair = j >> 3, j & 7
    address = (slot << 8) | ((y >> 1) << 3) | pair
    return "albedo", {((y & 1) << 1): address, ((y & 1) << 1) | 1: address}


# CONTEXT
class Context:
    def __init__(self):
        self.ray = None
        self.index = 0
        self.carried = None
        self.retry = False
        self.handed = False
        self.turn = None                 # granted, bubble or idle, decided in L1


# SIMULATOR
class Simulator:
    def __init__(self, traces, lanes, rob_depth, shader_time, tile_load=False):
        self.traces = traces
        self.lanes = lanes
        self.rob_depth = rob_depth
        self.shader_time = shader_time
        self.tile_load = tile_load
        self.contexts = [[Context() for _ in range(CONTEXTS)] for _ in range(lanes)]
        self.priority = 0
        self.issue_lane = 0
        self.shader_lane = 0
        self.cycle = 0

    def run_frame(self):
        pixels = len(self.traces)
        start = self.cycle
        stats = dict(evaluations=0, primary=0, bisection=0, shadow=0, requests=0, attempts=0,
                     lost=0, shared=0, handoff_retries=0, window_stalls=0, shader_busy=0,
                     write_steals=0, writes=0)
        next_pixel = 0
        head = 0
        complete = [None] * pixels
        verdict_at = [None] * pixels
        shade_at = [None] * pixels
        issued_at = [None] * pixels
        residency = []
        queues = [[] for _ in range(self.lanes)]
        shader_free = start
        last_word = None

        writes = list(range(model.DATA_WORDS[model.TILE]))
        arrived = 0
        written = 0
        write_wait = 0

        while last_word is None:
            cycle = self.cycle

            # L1 ARBITRATION
            slot = (cycle - L1) % CONTEXTS
            requests = {}
            for lane in range(self.lanes):
                context = self.contexts[lane][slot]
                if context.ray is None:
                    context.turn = "idle"
                    continue
                kind, cell = context.ray.evaluations[context.index]
                if cell is None or cell == context.carried:
                    context.turn = "granted"
                    continue
                requests[lane] = bank_words(cell)
                stats["attempts"] += 1
                if not context.retry:
                    stats["requests"] += 1

            # Tile words arrive at two per three core cycles and wait in the writer until granted
            if self.tile_load and cycle % 3 != 2 and arrived < len(writes):
                arrived += 1
            write_banks = None
            if written < arrived:
                target, banks = tile_write_banks(writes[written])
                write_banks = banks if target == "elev" else None
                if target == "albedo":
                    written += 1
                    stats["writes"] += 1
            retry = {lane for lane in requests if self.contexts[lane][slot].retry}
            forced = write_banks is not None and write_wait >= WRITE_PATIENCE
            granted = self.arbitrate(requests, retry, write_banks if forced else None)
            if write_banks is not None:
                blocked = any(set(requests[lane]) & set(write_banks) for lane in granted)
                if forced or not blocked:
                    stats["write_steals"] += sum(1 for lane in requests if lane not in granted
                                                 and set(requests[lane]) & set(write_banks))
                    written += 1
                    stats["writes"] += 1
                    write_wait = 0
                else:
                    write_wait += 1

            shared = {}
            for lane, words in requests.items():
                context = self.contexts[lane][slot]
                if lane in granted:
                    context.turn = "granted"
                    context.retry = False
                    context.carried = context.ray.evaluations[context.index][1]
                    for bank, address in words.items():
                        shared[(bank, address)] = shared.get((bank, address), 0) + 1
                else:
                    context.turn = "bubble"
                    context.retry = True
                    stats["lost"] += 1
            stats["shared"] += sum(count - 1 for count in shared.values())

            # L6 COMPARE AND CONTEXT STATE
            slot = (cycle - L6) % CONTEXTS
            for lane in range(self.lanes):
                context = self.contexts[lane][slot]
                if context.ray is None or context.turn != "granted":
                    continue
                trace = context.ray
                if context.index == trace.hit_eval and not context.handed:
                    if len(queues[lane]) >= SHADER_QUEUE:
                        stats["handoff_retries"] += 1
                        continue
                    queues[lane].append(trace.pixel)
                    context.handed = True
                kind = trace.evaluations[context.index][0]
                stats["evaluations"] += 1
                stats[{"p": "primary", "b": "bisection", "f": "bisection", "s": "shadow"}[kind]] += 1
                if context.index == len(trace.evaluations) - 1:
                    verdict_at[trace.pixel] = cycle + 1
                    context.ray = None
                else:
                    context.index += 1

            # SHADER
            if cycle >= shader_free:
                for offset in range(self.lanes):
                    lane = (self.shader_lane + offset) % self.lanes
                    if queues[lane]:
                        pixel = queues[lane].pop(0)
                        shader_free = cycle + self.shader_time
                        shade_at[pixel] = shader_free
                        self.shader_lane = (lane + 1) % self.lanes
                        break
            if cycle < shader_free:
                stats["shader_busy"] += 1

            # ENTRY COMPLETION
            for pixel in range(head, min(next_pixel, head + self.rob_depth)):
                if complete[pixel] is None and verdict_at[pixel] is not None:
                    trace = self.traces[pixel]
                    if trace.hit_eval is None:
                        complete[pixel] = verdict_at[pixel]
                    elif shade_at[pixel] is not None:
                        complete[pixel] = max(verdict_at[pixel], shade_at[pixel])

            # L7 RAY SETUP
            slot = (cycle - L7) % CONTEXTS
            ready = [lane for lane in range(self.lanes) if self.contexts[lane][slot].ray is None]
            if ready and next_pixel < pixels and cycle > start:
                if next_pixel < head + self.rob_depth:
                    lane = min(ready, key=lambda lane: (lane - self.issue_lane) % self.lanes)
                    context = self.contexts[lane][slot]
                    context.ray = self.traces[next_pixel]
                    context.ray.pixel = next_pixel
                    context.index = 0
                    context.carried = None
                    context.retry = False
                    context.handed = False
                    issued_at[next_pixel] = cycle
                    next_pixel += 1
                    self.issue_lane = (lane + 1) % self.lanes
                else:
                    stats["window_stalls"] += 1

            # REORDER BUFFER DRAIN
            if head < pixels and complete[head] is not None and complete[head] <= cycle:
                residency.append(cycle - issued_at[head])
                head += 1
                if head == pixels:
                    last_word = cycle + PIN_DELAY

            self.cycle += 1

        # The next frame starts in the cycle after the last word is on the pins.
        self.cycle = last_word + 1
        stats["cycles"] = last_word - start
        stats["pixels"] = pixels
        stats["residency"] = sorted(residency)
        stats["writes_left"] = arrived - written if self.tile_load else 0
        return stats

    def arbitrate(self, requests, retry, write_banks):
        # Retried requests first, then the rotating priority; all banks of a request or none
        rotation = sorted(requests, key=lambda lane: (lane - self.priority) % self.lanes)
        order = [lane for lane in rotation if lane in retry]
        order += [lane for lane in rotation if lane not in retry]
        taken = {bank: None for bank in write_banks or {}}
        granted = set()
        tie_lost = False
        for lane in order:
            words = requests[lane]
            if all(taken.get(bank, address) == address for bank, address in words.items()):
                granted.add(lane)
                taken.update(words)
            elif lane not in retry and any(other not in retry for other in granted):
                tie_lost = True
        if tie_lost:
            self.priority = (self.priority + 1) % self.lanes
        return granted


# SCENE
def scene_traces():
    scene = model.reference_scene()
    _, traces = model.render_scene(scene)
    for pixel, trace in enumerate(traces):
        trace.pixel = pixel
    return traces


def run(traces, lanes, rob_depth, shader_time, tile_load=False):
    simulator = Simulator(traces, lanes, rob_depth, shader_time)
    simulator.run_frame()
    simulator.tile_load = tile_load
    return simulator.run_frame()


def summary(stats):
    pixels = stats["pixels"]
    evaluations = stats["evaluations"]
    cycles_per_pixel = stats["cycles"] / pixels
    return {
        "primary": stats["primary"] / pixels,
        "bisection": stats["bisection"] / pixels,
        "shadow": stats["shadow"] / pixels,
        "requests": stats["requests"] / evaluations,
        "replay": stats["lost"] / max(1, stats["attempts"]),
        "handoff": stats["handoff_retries"] / pixels,
        "window": stats["window_stalls"] / stats["cycles"],
        "shader": stats["shader_busy"] / stats["cycles"],
        "cycles": stats["cycles"],
        "cpp": cycles_per_pixel,
        "residency": stats["residency"],
    }


# REPORT
LANE_COUNTS = (1, 2, 3)
DEPTHS = (16, 32, 64, 128)
SHADER_TIME = 16
SHADER_TIMES = (12, 16, 20, 24)
UNBOUNDED = 1 << 20
LOSS_LIMIT = 0.02


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def percentile(values, fraction):
    return values[min(len(values) - 1, int(len(values) * fraction))]


def report(command):
    traces = scene_traces()
    stats = model.scene_statistics(traces)
    outcomes = stats["outcomes"]
    pixels = stats["pixels"]

    # ROB depth sweep against an unbounded buffer
    unbounded = {lanes: summary(run(traces, lanes, UNBOUNDED, SHADER_TIME))
                 for lanes in LANE_COUNTS}
    sweep = {}
    for lanes in LANE_COUNTS:
        for depth in DEPTHS:
            result = summary(run(traces, lanes, depth, SHADER_TIME))
            result["loss"] = result["cycles"] / unbounded[lanes]["cycles"] - 1
            sweep[lanes, depth] = result
    chosen = {}
    for lanes in LANE_COUNTS:
        fitting = [depth for depth in DEPTHS if depth >= 16 * lanes
                   and sweep[lanes, depth]["loss"] < LOSS_LIMIT
                   and sweep[lanes, depth]["window"] < LOSS_LIMIT]
        chosen[lanes] = fitting[0] if fitting else None

    lines = [f".. Generated by ``{command}``, do not edit.", "",
             "Performance model on the reference scene",
             "========================================", ""]
    lines += [
        f"The reference scene has {pixels} pixels: {outcomes['hit']} lit hits, "
        f"{outcomes['shadow']} shadowed hits, {outcomes['left']} left the tile and "
        f"{outcomes['limit']} reached the primary limit. We ran two back-to-back frames per "
        "configuration and give the figures of the second one. The second frame starts in the "
        "cycle after the last word of the first has been on the pins, so both frames see an "
        "empty pipeline and differ only in the arbiter and barrel phase.",
        "",
        f"The shader takes one hit every {SHADER_TIME} cycles. Each row uses the reorder buffer "
        "depth recommended below for its lane count. A request is counted once per evaluation "
        "that needs a bank read, and the replay rate is the share of request attempts that lost "
        "the arbitration.",
        "",
        "Results",
        "-------",
        "",
    ]
    rows = []
    for lanes in LANE_COUNTS:
        depth = chosen[lanes] or DEPTHS[-1]
        result = sweep[lanes, depth]
        product = result["cpp"] * lanes
        rows.append([lanes, depth, f"{result['primary']:.2f}", f"{result['bisection']:.2f}",
                     f"{result['shadow']:.2f}", f"{result['requests']:.3f}",
                     f"{100 * result['replay']:.1f} %", f"{result['handoff']:.2f}",
                     f"{100 * result['window']:.2f} %", f"{100 * result['shader']:.0f} %",
                     f"{result['cpp']:.2f}", f"{product:.1f}",
                     "met" if product <= BOUND else "missed"])
    lines.append(table(["lanes", "ROB", "primary", "bisection", "shadow", "requests/eval",
                        "replays", "hand-off retries/px", "ROB full", "shader busy",
                        "cycles/px", "x lanes", f"bound {BOUND}"], rows))
    lines += [
        "Evaluation counts are per pixel and do not depend on timing. Requests per evaluation "
        f"would be {stats['reads']:.3f} without footprint reuse. The ROB full column gives the "
        "share of cycles in which a context could take a ray but the pixel window was closed.",
        "",
        "Reorder buffer depth",
        "--------------------",
        "",
        "Each cell gives the frame time over that with an unbounded buffer, less one, and then "
        "the share of cycles with a closed window.",
        "",
    ]
    rows = []
    for lanes in LANE_COUNTS:
        row = [lanes]
        for depth in DEPTHS:
            result = sweep[lanes, depth]
            row.append(f"{100 * result['loss']:.1f} % / {100 * result['window']:.1f} %")
        rows.append(row)
    lines.append(table(["lanes"] + [f"depth {depth}" for depth in DEPTHS], rows))
    rows = []
    for lanes in LANE_COUNTS:
        residency = unbounded[lanes]["residency"]
        cpp = unbounded[lanes]["cpp"]
        rows.append([lanes, percentile(residency, 0.5), percentile(residency, 0.99),
                     residency[-1], f"{residency[-1] / cpp:.1f}", chosen[lanes] or "none"])
    lines += ["Residency runs from ray issue to the reorder buffer read, with an unbounded "
              "buffer. The entries needed are about the longest residency over the cycles "
              "per pixel.", ""]
    lines.append(table(["lanes", "median", "99th percentile", "longest", "entries needed",
                        "recommended depth"], rows))
    lines += [
        "The recommended depth is the smallest power of two of at least 16 x MARCH_LANES "
        "entries whose loss and closed-window share both stay under 2 %.",
        "",
        "Shader service time",
        "-------------------",
        "",
        "With the recommended depths, cycles per pixel and shader occupancy for other service "
        "times:",
        "",
    ]
    rows = []
    for lanes in LANE_COUNTS:
        row = [lanes]
        for shader_time in SHADER_TIMES:
            result = summary(run(traces, lanes, chosen[lanes] or DEPTHS[-1], shader_time))
            row.append(f"{result['cpp']:.2f} ({100 * result['shader']:.0f} %)")
        rows.append(row)
    lines.append(table(["lanes"] + [f"{time} cycles" for time in SHADER_TIMES], rows))

    loaded = run(traces, 2, chosen[2] or DEPTHS[-1], SHADER_TIME, tile_load=True)
    loaded_summary = summary(loaded)
    lines += [
        "Tile load during a frame",
        "------------------------",
        "",
        f"With two lanes and a full tile written into the load slot during the second frame "
        f"(two words per three cycles), the {loaded['writes']} writes took a bank from a lane "
        f"{loaded['write_steals']} times. Cycles per pixel went from "
        f"{sweep[2, chosen[2] or DEPTHS[-1]]['cpp']:.2f} to {loaded_summary['cpp']:.2f}.",
        "",
        "Not modelled",
        "------------",
        "",
        "- Albedo reads of the shader never meet a tile write, so the shader time is fixed.",
        "- Ray setup always has the next ray ready; the ingress and the parser are not timed.",
        "- The arbiter for three lanes serves retried requests first and then rotates the "
        "priority by one lane after a conflict between equals.",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", help="write the report to this file")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--rob-depth", type=int, default=32)
    parser.add_argument("--shader-time", type=int, default=SHADER_TIME)
    args = parser.parse_args()

    if args.report:
        command = "python3 model/perf_model.py --report " + args.report
        Path(args.report).write_text(report(command))
        return

    result = summary(run(scene_traces(), args.lanes, args.rob_depth, args.shader_time))
    residency = result["residency"]
    print(f"lanes {args.lanes}, ROB depth {args.rob_depth}, shader {args.shader_time} cycles")
    print(f"evaluations per pixel: primary {result['primary']:.2f}, bisection "
          f"{result['bisection']:.2f}, shadow {result['shadow']:.2f}")
    print(f"requests per evaluation {result['requests']:.3f}, replays {100 * result['replay']:.1f} %, "
          f"hand-off retries per pixel {result['handoff']:.2f}")
    print(f"ROB full {100 * result['window']:.2f} % of cycles, shader busy "
          f"{100 * result['shader']:.0f} %, residency median {percentile(residency, 0.5)} "
          f"longest {residency[-1]}")
    print(f"FIGURE cycles_per_pixel {result['cpp']:.2f}")
    print(f"cycles_per_pixel x lanes {result['cpp'] * args.lanes:.1f} (bound {BOUND})")


if __name__ == "__main__":
    main()
