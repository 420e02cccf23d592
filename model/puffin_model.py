#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# PACKET TYPES
CAMERA = 0x01
SUN = 0x02
REFLECT = 0x03
LIMITS = 0x04
TILE = 0x10
START = 0x20

DATA_WORDS = {CAMERA: 10, SUN: 3, REFLECT: 2, LIMITS: 1, TILE: 1536, START: 0}
TILE_ELEV_WORDS = 1024
TILE_SIZE = 64
LAST_CELL = 62

# Field layouts: name, word, low bit, width, signed
CAMERA_FIELDS = [
    ("width", 0, 0, 8, False), ("height", 0, 8, 8, False),
    ("S0x", 1, 0, 32, True), ("S0y", 1, 32, 32, True),
    ("S0z", 2, 0, 32, True), ("D0x", 2, 32, 24, True),
    ("D0y", 3, 0, 24, True), ("D0z", 3, 32, 24, True),
    ("SUx", 4, 0, 32, True), ("SUy", 4, 32, 32, True),
    ("SUz", 5, 0, 32, True), ("DUx", 5, 32, 24, True),
    ("DUy", 6, 0, 24, True), ("DUz", 6, 32, 24, True),
    ("SVx", 7, 0, 32, True), ("SVy", 7, 32, 32, True),
    ("SVz", 8, 0, 32, True), ("DVx", 8, 32, 24, True),
    ("DVy", 9, 0, 24, True), ("DVz", 9, 32, 24, True),
]
SUN_FIELDS = [
    ("SSx", 0, 0, 16, True), ("SSy", 0, 16, 16, True), ("SSz", 0, 32, 20, True),
    ("Ux", 1, 0, 16, True), ("Uy", 1, 16, 16, True), ("Uz", 1, 32, 16, True),
    ("bias", 2, 0, 16, False),
]
REFLECT_FIELDS = [
    ("lunar", 0, 0, 1, False), ("L", 0, 8, 8, False), ("gain", 0, 16, 16, False),
    ("kz", 0, 32, 16, False),
    ("Ex", 1, 0, 16, True), ("Ey", 1, 16, 16, True), ("Ez", 1, 32, 16, True),
]
LIMITS_FIELDS = [("primary_limit", 0, 0, 8, False), ("shadow_limit", 0, 8, 8, False)]

GROUP_FIELDS = {CAMERA: CAMERA_FIELDS, SUN: SUN_FIELDS, REFLECT: REFLECT_FIELDS,
                LIMITS: LIMITS_FIELDS}
GROUP_NAMES = {CAMERA: "cam", SUN: "sun", REFLECT: "refl", LIMITS: "lim"}
RESET_VALUES = {"primary_limit": 48, "shadow_limit": 32}

# PIXEL WORD
PIX_SOF = 1 << 31
PIX_HIT = 1 << 30
PIX_SHADOW = 1 << 29
PIX_LEFT = 1 << 28
PIX_LIMIT = 1 << 27
PIX_NOTILE = 1 << 26

# LANE WIDTHS
POS_W = 24
Z_W = 28


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def clamp(value, low, high):
    return max(low, min(high, value))


# RSQRT TABLE
def rsqrt_entry(index):
    # round(262144 / sqrt(index + 0.5)) half up, solved exactly in integers:
    # the largest m with (2m - 1)^2 * (2 index + 1) <= 8 * 262144^2
    bound = 8 * 262144 * 262144
    m = (math.isqrt(bound // (2 * index + 1)) + 1) // 2
    while (2 * m + 1) ** 2 * (2 * index + 1) <= bound:
        m += 1
    while (2 * m - 1) ** 2 * (2 * index + 1) > bound:
        m -= 1
    return m


RSQRT = {index: rsqrt_entry(index) for index in range(16, 64)}


# PACKET BUILDERS
def _pack_group(kind, fields, values):
    unknown = set(values) - {name for name, *_ in fields}
    if unknown:
        raise KeyError(f"unknown fields {sorted(unknown)}")
    words = [0] * DATA_WORDS[kind]
    for name, word, low, width, _ in fields:
        words[word] |= (values.get(name, 0) & ((1 << width) - 1)) << low
    return raw_packet(kind, words)


def raw_packet(kind, data_words, header_bits=0):
    words = [((kind & 0xFF) << 56) | (header_bits & ((1 << 56) - 1))]
    words += [w & ((1 << 64) - 1) for w in data_words]
    return [(w, i == len(words) - 1) for i, w in enumerate(words)]


def camera_packet(cam):
    return _pack_group(CAMERA, CAMERA_FIELDS, cam)


def sun_packet(sun):
    return _pack_group(SUN, SUN_FIELDS, sun)


def reflect_packet(refl):
    return _pack_group(REFLECT, REFLECT_FIELDS, refl)


def limits_packet(lim):
    return _pack_group(LIMITS, LIMITS_FIELDS, lim)


def start_packet():
    return raw_packet(START, [])


def tile_packet(elev, albedo):
    words = []
    for i in range(TILE_ELEV_WORDS):
        y, x0 = i >> 4, 4 * (i & 15)
        words.append(sum((elev[y][x0 + k] & 0xFFFF) << (16 * k) for k in range(4)))
    for j in range(DATA_WORDS[TILE] - TILE_ELEV_WORDS):
        y, x0 = j >> 3, 8 * (j & 7)
        words.append(sum((albedo[y][x0 + k] & 0xFF) << (8 * k) for k in range(8)))
    return raw_packet(TILE, words)


def scene_packets(scene):
    return (camera_packet(scene["cam"]) + sun_packet(scene["sun"])
            + reflect_packet(scene["refl"]) + limits_packet(scene["lim"])
            + tile_packet(scene["elev"], scene["albedo"]) + start_packet())


def decode_group(kind, words):
    group = {}
    for name, word, low, width, signed in GROUP_FIELDS[kind]:
        value = (words[word] >> low) & ((1 << width) - 1)
        group[name] = wrap(value, width) if signed else value
    return group


def reset_group(kind):
    return {name: RESET_VALUES.get(name, 0) for name, *_ in GROUP_FIELDS[kind]}


# TILE SLOT
class Slot:
    def __init__(self):
        self.elev = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
        self.albedo = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
        self.valid = False
        self.max_height = 0


# PER-PIXEL TRACE
class Trace:
    def __init__(self, px, py):
        self.px = px
        self.py = py
        self.outcome = None              # hit, shadow, left, limit, notile
        self.range = 0
        self.intensity = 0
        self.word = 0
        self.evaluations = []            # (kind, cell), cell None when nothing is read
        self.hit_eval = None             # index of the evaluation that hands the hit over

    def count(self, kinds):
        return sum(1 for kind, _ in self.evaluations if kind in kinds)

    @property
    def primary(self):
        return self.count("p")

    @property
    def bisection(self):
        return self.count("bf")

    @property
    def shadow_evals(self):
        return self.count("s")


# RAY ARITHMETIC
def step(position, delta):
    return (wrap(position[0] + delta[0], POS_W), wrap(position[1] + delta[1], POS_W),
            wrap(position[2] + delta[2], Z_W))


def back(position, delta, shift):
    return (wrap(position[0] - (delta[0] >> shift), POS_W),
            wrap(position[1] - (delta[1] >> shift), POS_W),
            wrap(position[2] - (delta[2] >> shift), Z_W))


def cell_of(position):
    return position[0] >> 14, position[1] >> 14


def fractions(position):
    return (position[0] >> 6) & 0xFF, (position[1] >> 6) & 0xFF


def inside(position):
    cx, cy = cell_of(position)
    return 0 <= cx <= LAST_CELL and 0 <= cy <= LAST_CELL


def gone(position, delta):
    cx, cy = cell_of(position)
    return ((cx < 0 and delta[0] <= 0) or (cx > LAST_CELL and delta[0] >= 0)
            or (cy < 0 and delta[1] <= 0) or (cy > LAST_CELL and delta[1] >= 0))


def bilinear(p00, p10, p01, p11, fx, fy):
    r0 = p00 * 256 + (p10 - p00) * fx
    r1 = p01 * 256 + (p11 - p01) * fx
    return r0 + (((r1 - r0) * fy) >> 8)


def footprint(posts, cx, cy):
    return (posts[cy][cx], posts[cy][cx + 1], posts[cy + 1][cx], posts[cy + 1][cx + 1])


def clamped_cell(position):
    cx, cy = cell_of(position)
    fx, fy = fractions(position)
    if cx < 0:
        cx, fx = 0, 0
    elif cx > LAST_CELL:
        cx, fx = LAST_CELL, 255
    if cy < 0:
        cy, fy = 0, 0
    elif cy > LAST_CELL:
        cy, fy = LAST_CELL, 255
    return cx, cy, fx, fy


def shade(heights, albedos, fx, fy, refl, sun):
    h00, h10, h01, h11 = heights
    a = bilinear(*albedos, fx, fy)

    gx = (h10 - h00) + (h11 - h01)
    gy = (h01 - h00) + (h11 - h10)
    sx = sat16((gx * refl["kz"]) >> 5)
    sy = sat16((gy * refl["kz"]) >> 5)

    dot_u = (4096 * sun["Uz"] - sx * sun["Ux"] - sy * sun["Uy"]) >> 12
    dot_e = (4096 * refl["Ez"] - sx * refl["Ex"] - sy * refl["Ey"]) >> 12
    nn = sx * sx + sy * sy + (1 << 24)

    k = next(k for k in range(4) if nn < 1 << (26 + 2 * k))
    r = RSQRT[(nn >> (2 * k)) >> 20] >> k
    cos_i = clamp((dot_u * r) >> 16, 0, 16384)
    cos_e = clamp((dot_e * r) >> 16, 0, 16384)

    if refl["lunar"]:
        total = cos_i + cos_e
        q = 0 if total == 0 else (cos_i * 16384) // total
        weight = refl["L"]
        reflectance = (((256 - weight) * cos_i) >> 8) + ((weight * q) >> 7)
    else:
        reflectance = cos_i

    return min(1023, (((a * reflectance) >> 14) * refl["gain"]) >> 18)


# BLOCK
class Block:
    def __init__(self):
        self.slots = [Slot(), Slot()]
        self.render_slot = 0
        self.frames = []
        self.packet_open = False         # fabric side, survives a core reset
        self.dropping = False
        self.core_reset()

    # RESETS
    def core_reset(self):
        self.shadow = {kind: reset_group(kind) for kind in GROUP_FIELDS}
        self.active = {kind: dict(group) for kind, group in self.shadow.items()}
        for slot in self.slots:
            slot.valid = False
        self.packet = None
        self.dropping = self.packet_open

    def fabric_reset(self):
        self.packet = None
        self.packet_open = False
        self.dropping = False

    # INGRESS
    def feed(self, words, lost=False):
        # Words accepted at the pins but lost in the FIFO to a reset are fed with lost=True,
        # because they still set the fabric side's packet-open bit.
        for data, last in words:
            self.packet_open = not last
            if lost:
                continue
            if self.dropping:
                self.dropping = not last
                continue
            self._parse(data, last)

    def _parse(self, data, last):
        if self.packet is None:
            kind = (data >> 56) & 0xFF
            self.packet = {"kind": kind, "count": 0, "words": []}
            if last:
                self.packet = None
                if kind == START:
                    self._frame_start()
            return

        packet = self.packet
        kind = packet["kind"]
        packet["count"] += 1
        length = DATA_WORDS.get(kind)
        if kind == TILE and packet["count"] <= length:
            self._tile_word(packet["count"] - 1, data)
        elif length is not None and packet["count"] <= length:
            packet["words"].append(data)
        if not last:
            return

        self.packet = None
        if packet["count"] != length:
            return
        if kind == TILE:
            load = self.slots[1 - self.render_slot]
            load.valid = True
            load.max_height = self.tile_max
        elif kind in GROUP_FIELDS:
            self.shadow[kind] = decode_group(kind, packet["words"])

    def _tile_word(self, index, data):
        load = self.slots[1 - self.render_slot]
        if index == 0:
            load.valid = False
            self.tile_max = 0
        if index < TILE_ELEV_WORDS:
            y, x0 = index >> 4, 4 * (index & 15)
            for k in range(4):
                post = (data >> (16 * k)) & 0xFFFF
                load.elev[y][x0 + k] = post
                self.tile_max = max(self.tile_max, post)
        else:
            j = index - TILE_ELEV_WORDS
            y, x0 = j >> 3, 8 * (j & 7)
            for k in range(8):
                load.albedo[y][x0 + k] = (data >> (8 * k)) & 0xFF

    # FRAMES
    def _frame_start(self):
        self.active = {kind: dict(group) for kind, group in self.shadow.items()}
        load = 1 - self.render_slot
        if self.slots[load].valid:
            self.render_slot = load
            self.slots[1 - load].valid = False
        self.frames.append(self.render_frame())

    def render_frame(self, traces=None):
        cam = self.active[CAMERA]
        words = []
        for py in range(cam["height"]):
            for px in range(cam["width"]):
                trace = self.render_pixel(px, py)
                words.append(trace.word)
                if traces is not None:
                    traces.append(trace)
        return words

    def ray(self, px, py):
        cam = self.active[CAMERA]
        s = [wrap(cam["S0" + a] + px * cam["SU" + a] + py * cam["SV" + a], 32) for a in "xyz"]
        d = [wrap(cam["D0" + a] + px * cam["DU" + a] + py * cam["DV" + a], 24) for a in "xyz"]
        start = (s[0] >> 8, s[1] >> 8, s[2] >> 4)
        delta = (d[0] >> 8, d[1] >> 8, d[2] >> 4)
        return start, delta

    def render_pixel(self, px, py):
        trace = Trace(px, py)
        slot = self.slots[self.render_slot]
        limits = self.active[LIMITS]
        primary_limit = max(1, limits["primary_limit"])
        position, delta = self.ray(px, py)

        def probe(kind, where):
            # Footprint of an inside, not-above position, or None when nothing is read
            if not inside(where) or (where[2] >> 10) > slot.max_height:
                trace.evaluations.append((kind, None))
                return None
            cx, cy = cell_of(where)
            fx, fy = fractions(where)
            trace.evaluations.append((kind, (cx, cy)))
            heights = footprint(slot.elev, cx, cy)
            return where[2] <= bilinear(*heights, fx, fy) * 4

        # PRIMARY RAY
        n = 0
        while True:
            if not slot.valid:
                trace.evaluations.append(("p", None))
                return self._finish(trace, "notile", 0)
            if not inside(position) and gone(position, delta):
                trace.evaluations.append(("p", None))
                return self._finish(trace, "left", 16 * n)
            if probe("p", position):
                break
            if n + 1 == primary_limit:
                return self._finish(trace, "limit", 16 * primary_limit)
            n += 1
            position = step(position, delta)

        # BISECTION
        if n == 0:
            hit = position
            cx, cy = cell_of(hit)
            fx, fy = fractions(hit)
            hit_range = 0
        else:
            best, t = position, 16 * n
            for j in (1, 2, 3):
                middle = back(best, delta, j)
                if probe("b", middle):
                    best, t = middle, t - (16 >> j)
            hit = back(best, delta, 4)
            hit_range = t - 1
            cx, cy, fx, fy = clamped_cell(hit)
            trace.evaluations.append(("f", (cx, cy)))
        trace.hit_eval = len(trace.evaluations) - 1

        heights = footprint(slot.elev, cx, cy)
        albedos = footprint(slot.albedo, cx, cy)
        intensity = shade(heights, albedos, fx, fy, self.active[REFLECT], self.active[SUN])

        # SHADOW RAY
        sun = self.active[SUN]
        shadow_step = (sun["SSx"], sun["SSy"], sun["SSz"])
        shadow_limit = max(1, limits["shadow_limit"])
        point = (hit[0], hit[1], wrap(hit[2] + sun["bias"], Z_W))
        k = 1
        while True:
            point = step(point, shadow_step)
            if (not inside(point) and gone(point, shadow_step)) or (point[2] >> 10) > slot.max_height:
                trace.evaluations.append(("s", None))
                break
            if probe("s", point):
                return self._finish(trace, "shadow", hit_range)
            if k == shadow_limit:
                break
            k += 1
        return self._finish(trace, "hit", hit_range, intensity)

    def _finish(self, trace, outcome, pixel_range, intensity=0):
        flags = {"hit": PIX_HIT, "shadow": PIX_HIT | PIX_SHADOW, "left": PIX_LEFT,
                 "limit": PIX_LIMIT, "notile": PIX_NOTILE}[outcome]
        trace.outcome = outcome
        trace.range = pixel_range & 0xFFFF
        trace.intensity = intensity
        trace.word = flags | (intensity << 16) | trace.range
        if trace.px == 0 and trace.py == 0:
            trace.word |= PIX_SOF
        return trace


# REFERENCE SCENE
POST_SPACING = 2.0                       # m
ELEVATION_UNIT = POST_SPACING / 32       # m, so kz is exactly 1/32
DATUM = 16000                            # elevation units
RIDGE_HEIGHT = 80

# Craters: centre x, centre y, radius in posts, depth and rim height in elevation units
CRATERS = [
    (36, 33, 8, 96, 16),
    (26, 26, 5, 56, 10),
    (43, 25, 3, 30, 6),
    (30, 39, 4, 40, 8),
    (12, 50, 7, 80, 14),
    (54, 12, 6, 64, 12),
]


def terrain(x, y):
    height = DATUM + x + 2 * y

    # ridge along 3x - 2y = 54, profile (1 - d^2 / w^2)^2 with d in posts and w = 14
    offset2 = (3 * x - 2 * y - 54) ** 2
    span2 = 14 * 14 * 13
    if offset2 < span2:
        height += RIDGE_HEIGHT * (span2 - offset2) ** 2 // (span2 * span2)

    for cx, cy, radius, depth, rim in CRATERS:
        rho2 = (x - cx) ** 2 + (y - cy) ** 2
        r2 = radius * radius
        if rho2 <= r2:
            height += (-depth * r2 + (depth + rim) * rho2) // r2
        else:
            height += rim * r2 * r2 // (rho2 * rho2)

    height += ((x * 73856093) ^ (y * 19349663)) % 7 - 3
    return height


def albedo(x, y):
    value = 118 + (x - 32) // 4
    for cx, cy, radius, _, _ in CRATERS:
        rho2 = (x - cx) ** 2 + (y - cy) ** 2
        if rho2 <= 4 * radius * radius:
            value += 30 * (4 * radius * radius - rho2) // (4 * radius * radius)
    value += ((x * 83492791) ^ (y * 2654435761)) % 13 - 6
    return clamp(value, 0, 255)


def fixed(value, fraction_bits):
    return int(math.floor(value * (1 << fraction_bits) + 0.5))


def reference_scene():
    elev = [[terrain(x, y) for x in range(TILE_SIZE)] for y in range(TILE_SIZE)]
    albedo_tile = [[albedo(x, y) for x in range(TILE_SIZE)] for y in range(TILE_SIZE)]
    max_height = max(max(row) for row in elev)
    units_per_post = POST_SPACING / ELEVATION_UNIT

    # CAMERA POSE
    width = height = 32
    camera = (30.0, 12.0, DATUM + 20.0 * units_per_post)   # x, y in posts, z in units
    heading = math.radians(10.0)                           # from +y toward +x
    depression = math.radians(45.0)
    half_fov = math.radians(15.0)

    forward = (math.sin(heading) * math.cos(depression),
               math.cos(heading) * math.cos(depression), -math.sin(depression))
    right = (math.cos(heading), -math.sin(heading), 0.0)
    down = (-math.sin(heading) * math.sin(depression),
            -math.cos(heading) * math.sin(depression), -math.cos(depression))
    pitch = 2 * math.tan(half_fov) / width

    # Scale the direction so that the central ray moves half a post across the ground per step
    length = 0.5 / math.cos(depression)

    def direction(u, v):
        return [length * (forward[a] + u * right[a] + v * down[a]) for a in range(3)]

    def metric(vector):
        return (vector[0], vector[1], vector[2] * units_per_post)

    origin = metric(direction(-(width / 2 - 0.5) * pitch, -(height / 2 - 0.5) * pitch))
    per_u = metric([length * pitch * right[a] for a in range(3)])
    per_v = metric([length * pitch * down[a] for a in range(3)])

    # Skip the part of every ray above the highest post
    steepest = -metric(direction(0.0, (height / 2) * pitch + 2 * pitch))[2]
    skip = math.floor((camera[2] - max_height) / steepest)

    cam = {"width": width, "height": height}
    for a, axis in enumerate("xyz"):
        start_bits, dir_bits = (22, 22) if axis != "z" else (14, 14)
        cam["S0" + axis] = fixed(camera[a] + skip * origin[a], start_bits)
        cam["SU" + axis] = fixed(skip * per_u[a], start_bits)
        cam["SV" + axis] = fixed(skip * per_v[a], start_bits)
        cam["D0" + axis] = fixed(origin[a], dir_bits)
        cam["DU" + axis] = fixed(per_u[a], dir_bits)
        cam["DV" + axis] = fixed(per_v[a], dir_bits)

    # SUN
    sun_elevation = math.radians(12.0)
    sun_azimuth = math.radians(-80.0)                      # from +y toward +x
    toward_sun = (math.sin(sun_azimuth) * math.cos(sun_elevation),
                  math.cos(sun_azimuth) * math.cos(sun_elevation), math.sin(sun_elevation))
    shadow_post = 1.0 / math.cos(sun_elevation)             # one post across the ground
    sun = {
        "SSx": fixed(toward_sun[0] * shadow_post, 14),
        "SSy": fixed(toward_sun[1] * shadow_post, 14),
        "SSz": fixed(toward_sun[2] * shadow_post * units_per_post, 10),
        "Ux": fixed(toward_sun[0], 14),
        "Uy": fixed(toward_sun[1], 14),
        "Uz": fixed(toward_sun[2], 14),
        "bias": fixed(2.0, 10),
    }

    # REFLECTANCE
    refl = {
        "lunar": 1,
        "L": 160,
        "gain": fixed(1.25, 12),
        "kz": fixed(ELEVATION_UNIT / POST_SPACING, 16),
        "Ex": fixed(-forward[0], 14),
        "Ey": fixed(-forward[1], 14),
        "Ez": fixed(-forward[2], 14),
    }

    lim = {"primary_limit": 48, "shadow_limit": 32}
    return {"elev": elev, "albedo": albedo_tile, "cam": cam, "sun": sun, "refl": refl,
            "lim": lim}


def render_scene(scene):
    block = Block()
    block.feed(scene_packets(scene))
    traces = []
    block.render_frame(traces)
    return block, traces


def scene_statistics(traces):
    pixels = len(traces)
    outcomes = {name: sum(1 for t in traces if t.outcome == name)
                for name in ("hit", "shadow", "left", "limit", "notile")}
    hits = [t for t in traces if t.outcome in ("hit", "shadow")]
    reads = sum(1 for t in traces for _, cell in t.evaluations if cell is not None)
    evaluations = sum(len(t.evaluations) for t in traces)
    return {
        "pixels": pixels,
        "outcomes": outcomes,
        "primary": sum(t.primary for t in traces) / pixels,
        "bisection": sum(t.bisection for t in traces) / pixels,
        "shadow": sum(t.shadow_evals for t in traces) / pixels,
        "evaluations": evaluations / pixels,
        "reads": reads / evaluations,
        "max_primary": max(t.primary for t in traces),
        "range0": sum(1 for t in hits if t.range == 0),
        "intensity": (min((t.intensity for t in traces if t.outcome == "hit"), default=0),
                      max((t.intensity for t in traces if t.outcome == "hit"), default=0)),
    }


def print_statistics(stats):
    pixels = stats["pixels"]
    print(f"reference scene: {pixels} pixels")
    for name, count in stats["outcomes"].items():
        print(f"  {name:8s} {count:5d}  {100.0 * count / pixels:5.1f} %")
    print(f"  evaluations per pixel: primary {stats['primary']:.2f}, bisection "
          f"{stats['bisection']:.2f}, shadow {stats['shadow']:.2f}, total {stats['evaluations']:.2f}")
    print(f"  footprint reads per evaluation (no reuse) {stats['reads']:.3f}, "
          f"longest primary ray {stats['max_primary']}, hits at range 0 {stats['range0']}")
    print(f"  intensity of lit hits {stats['intensity'][0]} to {stats['intensity'][1]}")


# SELF-TEST
def package_table(path):
    text = Path(path).read_text()
    entries = re.findall(r"6'd(\d+)\s*:\s*rsqrt_table\s*=\s*16'd(\d+)\s*;", text)
    return {int(index): int(value) for index, value in entries}


def protocol_checks(scene):
    results = []
    tiny = {"width": 2, "height": 1}

    # empty frame after reset, then notile pixels
    block = Block()
    block.feed(start_packet())
    block.feed(camera_packet(tiny) + start_packet())
    results.append(("empty frame and notile", block.frames == [[], [PIX_SOF | PIX_NOTILE, PIX_NOTILE]]))

    # truncated and over-long camera packets change nothing
    block = Block()
    good = camera_packet(tiny)
    block.feed(good)
    block.feed(good[:5] + [(good[5][0], True)])
    block.feed(good[:-1] + [(good[-1][0], False), (0, True)])
    block.feed(start_packet())
    results.append(("incomplete camera packets", len(block.frames[0]) == 2))

    # ignored type, then a frame start that runs on
    block = Block()
    block.feed(raw_packet(0x7F, [1, 2, 3]) + [(START << 56, False), (0, True)])
    results.append(("ignored type and long frame start", block.frames == []))

    # core reset in mid-tile drops the rest of the cut packet
    block = Block()
    tile = tile_packet(scene["elev"], scene["albedo"])
    block.feed(tile[:700])
    block.core_reset()
    block.feed(tile[700:] + camera_packet(tiny) + tile + start_packet())
    results.append(("core reset in mid-tile", len(block.frames) == 1
                    and not block.frames[0][0] & PIX_NOTILE))

    # fabric reset in mid-tile leaves the load slot invalid
    block = Block()
    block.feed(camera_packet(tiny) + tile)
    block.feed(tile[:300])
    block.fabric_reset()
    block.feed(start_packet())
    results.append(("fabric reset in mid-tile", block.frames[0][0] & PIX_NOTILE != 0))

    # a limit of 0 acts as 1
    block = Block()
    block.feed(scene_packets(dict(scene, lim={"primary_limit": 0, "shadow_limit": 0})))
    first = block.frames[0][0]
    results.append(("primary limit 0", first == PIX_SOF | PIX_LIMIT | 16))
    return results


def selftest(package):
    results = []

    for index in range(16, 64):
        formula = math.floor(65536 / math.sqrt((index + 0.5) / 16) + 0.5)
        results.append((f"rsqrt[{index}] exact {RSQRT[index]}, floating point {formula}",
                        RSQRT[index] == formula))

    table = package_table(package)
    results.append((f"{package} holds entries 16 to 63", sorted(table) == list(range(16, 64))))
    for index, value in sorted(table.items()):
        results.append((f"{package}: rsqrt_table({index}) = {value}, formula gives {RSQRT.get(index)}",
                        RSQRT.get(index) == value))

    scene = reference_scene()
    _, traces = render_scene(scene)
    streamed = Block()
    streamed.feed(scene_packets(scene))
    results.append(("streamed reference frame equals direct rendering",
                    streamed.frames == [[t.word for t in traces]]))
    results += protocol_checks(scene)

    failed = [name for name, passed in results if not passed]
    for name in failed:
        print(f"FAIL {name}")
    print_statistics(scene_statistics(traces))
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--package", default=Path(__file__).resolve().parent.parent
                        / "rtl" / "puffin_pkg.sv")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest(args.package) else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
