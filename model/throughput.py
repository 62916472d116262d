# ==============================================================
# throughput.py  Cycle model of fetch, decode and return
# ==============================================================

import argparse
import collections
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

# ==============================================================
# Block parameters
# ==============================================================

ENGINES          = 8
LANE_CYCLES      = 256
BEAT_WEIGHTS     = 16
TILE_BEATS       = 64
SLOTS            = 4
CLUSTERS         = 4
CLUSTER_SLOTS    = 16
PORT_QUEUE       = 2
BURST_BEATS      = 4
BURST_GAP        = 8
MEMORY_LATENCY   = 100
FILL_CREDITS     = 4
DRAIN_CYCLES     = 2
BUFFER_UNITS     = 128

# Pipeline delays in cycles, from the latency budget. A beat taken at the
# top's read register reaches the fill FIFO 3 cycles later, and its credit is
# usable 4 cycles after its drain starts: a credit loop of 7 cycles.
DISPATCH_DELAY   = 2
LOOKUP_DELAY     = 5
BURST_DELAY      = 2
BEAT_PATH_DELAY  = 3
CREDIT_DELAY     = 2
DECODE_LEAD      = 12
REORDER_WRITES   = 4
DONE_DELAY       = 6
SLOT_FREE_DELAY  = 3

# Cycles from one tile's last beat to the next tile's first beat at a return
# port, counted in the RTL: the order queue pops on the last arrival, the new
# head settles for one cycle, and its first beat request takes 7 cycles to
# come back. The fill-FIFO study ran without it (0).
RETURN_HANDOVER  = 9


class Tile:
    def __init__(self, number, units, start_unit):
        self.number = number
        self.units = units
        self.start_unit = start_unit
        self.beats_in = 0
        self.beats_out = 0
        self.engine = None
        self.slot = None
        self.cluster = None
        self.requested = None
        self.address = None
        self.fetch_start = None
        self.fetched = None
        self.decode_start = None
        self.decode_end = None
        self.done = None


def bursts_of(start_unit, units):
    """64-byte aligned bursts: list of beat counts."""
    bursts = []
    unit = start_unit
    end = start_unit + units
    while unit < end:
        boundary = (unit // BURST_BEATS + 1) * BURST_BEATS
        stop = min(boundary, end)
        bursts.append(stop - unit)
        unit = stop
    return bursts


# ==============================================================
# Engine
# ==============================================================

class Engine:
    def __init__(self, number, two_per_buffer, early):
        self.number = number
        self.two_per_buffer = two_per_buffer
        self.early = early
        self.arrivals = collections.deque()
        self.waiting = collections.deque()
        self.buffers = [[], []]
        self.buffer_filling = [False, False]
        self.current_bursts = None
        self.current_tile = None
        self.burst_ready = 0
        self.fill_fifo = collections.deque()
        self.drain_until = 0
        self.decode_queue = collections.deque()
        self.decoding = None
        self.decode_end = 0
        self.write_cycles = set()
        self.slots = [None] * SLOTS
        self.slot_pointer = 0
        self.decode_starts = []
        self.write_stall = None
        self.served = None

    # ----------------------------------------------------------
    # Buffer choice for the next fetch
    # ----------------------------------------------------------

    def buffer_for(self, tile, now):
        for index in (0, 1):
            if not self.buffers[index]:
                return index
        if self.early:
            for index in (0, 1):
                held = self.buffers[index]
                if (len(held) == 1 and held[0].decode_end is not None
                        and held[0].decode_end - now <= self.early):
                    return index
        if self.two_per_buffer:
            for index in (0, 1):
                held = self.buffers[index]
                if (len(held) == 1 and held[0].decode_start is None
                        and held[0].units + tile.units <= BUFFER_UNITS):
                    return index
        return None


# ==============================================================
# Block
# ==============================================================

class Block:
    def __init__(self, tiles, seed, two_per_buffer=False, outstanding=None, latency=MEMORY_LATENCY,
                 early=0, stagger=0, credits=FILL_CREDITS, beat_path=BEAT_PATH_DELAY,
                 credit_path=CREDIT_DELAY, engines=ENGINES, requesting=CLUSTERS, handover=0):
        self.tiles = tiles
        self.random = numpy.random.RandomState(seed)
        self.engines = [Engine(number, two_per_buffer, early) for number in range(engines)]
        self.requesting = requesting
        self.handover = handover
        self.port_free = [0] * CLUSTERS
        self.port_queues = [collections.deque() for _ in range(CLUSTERS)]
        self.order_queues = [collections.deque() for _ in range(CLUSTERS)]
        self.cluster_slots = [0] * CLUSTERS
        self.cluster_pointer = 0
        self.engine_slots_seen = [0] * engines
        self.slot_frees = collections.deque()
        self.last_burst = [-BURST_GAP] * engines
        self.credits = [credits] * engines
        self.fifo_depth = credits
        self.beat_path = beat_path
        self.credit_path = credit_path
        self.credit_returns = collections.deque()
        self.memory_queue = collections.deque()
        self.outstanding = outstanding
        self.stagger = stagger
        self.latency = latency
        self.returned_beats = []
        self.port_beats = [[] for _ in range(CLUSTERS)]
        self.port_states = [[] for _ in range(CLUSTERS)]
        self.completed = []
        self.channel_stalls = 0
        self.channel_beats = 0
        self.channel_cycles = []
        self.now = 0

    # ----------------------------------------------------------
    # Requests and dispatch
    # ----------------------------------------------------------

    def new_request(self):
        template = self.tiles[self.random.randint(len(self.tiles))]
        return Tile(template.number, template.units, template.start_unit)

    def step_requests(self):
        for cluster in range(self.requesting):
            if len(self.port_queues[cluster]) < PORT_QUEUE:
                tile = self.new_request()
                tile.cluster = cluster
                tile.requested = self.now
                self.port_queues[cluster].append(tile)

    def step_dispatch(self):
        while self.slot_frees and self.slot_frees[0][0] <= self.now:
            _, engine, cluster = self.slot_frees.popleft()
            self.engine_slots_seen[engine] -= 1
            self.cluster_slots[cluster] -= 1

        for offset in range(CLUSTERS):
            cluster = (self.cluster_pointer + offset) % CLUSTERS
            if not self.port_queues[cluster] or self.cluster_slots[cluster] >= CLUSTER_SLOTS:
                continue
            open_engines = [number for number in range(len(self.engines))
                            if self.now >= self.stagger * number and self.engine_slots_seen[number] < SLOTS]
            if not open_engines:
                return
            engine = min(open_engines, key=lambda number: (self.engine_slots_seen[number], number))
            tile = self.port_queues[cluster].popleft()
            tile.engine = engine
            self.engine_slots_seen[engine] += 1
            self.cluster_slots[cluster] += 1
            self.order_queues[cluster].append(tile)
            self.engines[engine].arrivals.append((self.now + DISPATCH_DELAY, tile))
            self.cluster_pointer = (cluster + 1) % CLUSTERS
            return

    # ----------------------------------------------------------
    # Engine side of the fetch
    # ----------------------------------------------------------

    def step_engine_fetch(self, engine):
        while engine.arrivals and engine.arrivals[0][0] <= self.now:
            _, tile = engine.arrivals.popleft()
            slot = engine.slots.index(None)
            engine.slots[slot] = tile
            tile.slot = slot
            tile.lookup_ready = self.now + LOOKUP_DELAY
            engine.waiting.append(tile)

        # start a fetch into a free buffer
        if engine.current_bursts is None and engine.waiting:
            tile = engine.waiting[0]
            index = engine.buffer_for(tile, self.now)
            if index is not None:
                engine.waiting.popleft()
                engine.buffers[index].append(tile)
                engine.buffer_filling[index] = True
                tile.buffer = index
                tile.fetch_start = self.now
                engine.current_tile = tile
                engine.current_bursts = collections.deque(bursts_of(tile.start_unit, tile.units))
                engine.burst_ready = max(self.now + BURST_DELAY, tile.lookup_ready)

        # fill FIFO drain into the input buffer
        if engine.fill_fifo and self.now >= engine.drain_until and engine.fill_fifo[0][0] <= self.now:
            tile = engine.fill_fifo[0][1]

            # An early fetch's beats wait here until the buffer's old tile ends
            if any(other.decode_start is not None for other in engine.buffers[tile.buffer]):
                return
            engine.fill_fifo.popleft()
            engine.drain_until = self.now + DRAIN_CYCLES
            self.credit_returns.append((self.now + DRAIN_CYCLES + self.credit_path, engine.number))
            tile.beats_in += 1
            if tile.beats_in == tile.units:
                tile.fetched = self.now + DRAIN_CYCLES
                engine.decode_queue.append(tile)
                if all(other.fetched is not None for other in engine.buffers[tile.buffer]):
                    engine.buffer_filling[tile.buffer] = False

    # ----------------------------------------------------------
    # AXI read master and memory
    # ----------------------------------------------------------

    def step_axi(self):
        candidates = []
        for engine in self.engines:
            if (engine.current_bursts and self.now >= engine.burst_ready
                    and self.now >= self.last_burst[engine.number] + BURST_GAP):
                candidates.append((engine.current_tile.fetch_start, engine.number))
        if self.outstanding is not None and len(self.memory_queue) + BURST_BEATS > BURST_BEATS * self.outstanding:
            candidates = []
        if candidates:
            _, number = min(candidates)
            engine = self.engines[number]
            beats = engine.current_bursts.popleft()
            if engine.current_tile.address is None:
                engine.current_tile.address = self.now
            for beat in range(beats):
                self.memory_queue.append((self.now + self.latency + beat, number, engine.current_tile))
            self.last_burst[number] = self.now
            if not engine.current_bursts:
                engine.current_bursts = None
                engine.current_tile = None

        while self.credit_returns and self.credit_returns[0][0] <= self.now:
            _, number = self.credit_returns.popleft()
            self.credits[number] += 1

        # The memory returns beats in order, so a head beat without a credit
        # holds every beat behind it.
        if self.memory_queue and self.memory_queue[0][0] <= self.now:
            _, number, tile = self.memory_queue[0]
            if self.credits[number] > 0:
                self.memory_queue.popleft()
                self.credits[number] -= 1
                self.channel_beats += 1
                self.channel_cycles.append(self.now)
                engine = self.engines[number]
                engine.fill_fifo.append((self.now + self.beat_path, tile))
                if len(engine.fill_fifo) > self.fifo_depth:
                    raise AssertionError("fill FIFO overflow in engine %d" % number)
            else:
                self.channel_stalls += 1

    # ----------------------------------------------------------
    # Decode and return
    # ----------------------------------------------------------

    def step_decode(self, engine):
        if engine.decoding is not None and self.now >= engine.decode_end:
            tile = engine.decoding
            tile.done = self.now + DONE_DELAY
            engine.buffers[tile.buffer].remove(tile)
            engine.decoding = None
            self.completed.append(tile)

        if engine.decoding is None and engine.decode_queue:
            tile = engine.decode_queue[0]
            start = max(tile.fetched + DECODE_LEAD, engine.decode_end)
            # single-port buffer, no reads while beats are still written
            same_buffer_busy = engine.buffer_filling[tile.buffer]
            if self.now >= start and not same_buffer_busy:
                engine.decode_queue.popleft()
                engine.decoding = tile
                tile.decode_start = self.now
                tile.decode_end = self.now + LANE_CYCLES
                engine.decode_end = tile.decode_end
                engine.decode_starts.append(self.now)
                for word in range(1, LANE_CYCLES // 16 + 1):
                    for write in range(REORDER_WRITES):
                        engine.write_cycles.add(self.now + 16 * word + write)

    def step_return(self, engine):
        if self.now in engine.write_cycles:
            engine.write_cycles.discard(self.now)
            engine.write_stall = self.now
            return
        for offset in range(SLOTS):
            slot = (engine.slot_pointer + offset) % SLOTS
            tile = engine.slots[slot]
            if tile is None or tile.done is None or self.now < tile.done:
                continue
            queue = self.order_queues[tile.cluster]
            if queue[0] is not tile or self.now < self.port_free[tile.cluster]:
                continue
            tile.beats_out += 1
            self.returned_beats.append(self.now)
            self.port_beats[tile.cluster].append(self.now)
            if tile.beats_out == TILE_BEATS:
                queue.popleft()
                self.port_free[tile.cluster] = self.now + self.handover
                engine.slots[slot] = None
                self.slot_frees.append((self.now + SLOT_FREE_DELAY, engine.number, tile.cluster))
            engine.slot_pointer = (slot + 1) % SLOTS
            engine.served = self.now
            return

    # ----------------------------------------------------------
    # Why each return port moved no beat
    # ----------------------------------------------------------

    def step_port_states(self):
        for cluster in range(self.requesting):
            beats = self.port_beats[cluster]
            queue = self.order_queues[cluster]
            if beats and beats[-1] == self.now:
                state = "beat"
            elif not queue:
                state = "no tile"
            elif queue[0].done is None or self.now < queue[0].done:
                state = "head not decoded"
            elif self.now < self.port_free[cluster]:
                state = "handover"
            elif self.engines[queue[0].engine].write_stall == self.now:
                state = "reorder write"
            elif self.engines[queue[0].engine].served == self.now:
                state = "streamer shared"
            else:
                state = "other"
            self.port_states[cluster].append(state)

    def run(self, cycles):
        for self.now in range(cycles):
            self.step_requests()
            self.step_dispatch()
            for engine in self.engines:
                self.step_engine_fetch(engine)
            self.step_axi()
            for engine in self.engines:
                self.step_decode(engine)
                self.step_return(engine)
            self.step_port_states()


# ==============================================================
# Tile sets
# ==============================================================

def synthetic_tiles(units_low, units_high, seed, count=256):
    random = numpy.random.RandomState(seed)
    tiles = []
    position = 0x100
    for number in range(count):
        units = int(random.randint(units_low, units_high + 1))
        tiles.append(Tile(number, units, position))
        position += units
    return tiles


def case_tiles(folder):
    from tile_index import MemoryImage, read_config
    image = MemoryImage()
    read_config(os.path.join(folder, "config.hex"), image)
    tiles = []
    for line in open(os.path.join(folder, "tiles.hex")):
        text = line.split("//")[0].strip()
        if not text or text == "FFF":
            continue
        fetch = image.fetch(int(text, 16))
        if fetch.error is None:
            tiles.append(Tile(int(text, 16), fetch.units, fetch.start_byte // 16))
    return tiles


# ==============================================================
# Report
# ==============================================================

def report(block, first, last):
    window = last - first
    decoded = 0
    for engine in block.engines:
        for start in engine.decode_starts:
            decoded += max(0, min(start + LANE_CYCLES, last) - max(start, first))
    weights_decoded = 4.0 * decoded / window
    beats = sum(1 for cycle in block.returned_beats if first <= cycle < last)
    weights_returned = BEAT_WEIGHTS * beats / window

    fetch_times = [tile.fetched - tile.fetch_start for tile in block.completed
                   if first <= tile.decode_start < last]
    slack = [tile.decode_start - tile.fetched for tile in block.completed
             if first <= tile.decode_start < last]

    lost = 0
    for engine in block.engines:
        ends = None
        for start in engine.decode_starts:
            if ends is not None and first <= start < last:
                lost += start - ends
            ends = start + LANE_CYCLES

    starts = sorted((start, engine.number) for engine in block.engines
                    for start in engine.decode_starts if first <= start < last)
    separations = []
    for index, (start, number) in enumerate(starts):
        nearest = None
        for other in (index - 1, index + 1):
            if 0 <= other < len(starts) and starts[other][1] != number:
                distance = abs(starts[other][0] - start)
                nearest = distance if nearest is None else min(nearest, distance)
        if nearest is not None:
            separations.append(nearest)
    channel = sum(1 for cycle in block.channel_cycles if first <= cycle < last)
    ports = [sum(1 for cycle in beats if first <= cycle < last) / float(window)
             for beats in block.port_beats[:block.requesting]]

    # The model dispatches in the cycle that a request is queued. One cycle is
    # added for the request port's own register, as the latency budget counts it.
    latencies = [tile.address - tile.requested + 1 for tile in block.completed]
    idle = collections.Counter(state for states in block.port_states[:block.requesting]
                               for state in states[first:last] if state != "beat")

    phases = sorted(engine.decode_starts[-1] % LANE_CYCLES for engine in block.engines
                    if engine.decode_starts)
    gaps = [(phases[(index + 1) % len(phases)] - phases[index]) % LANE_CYCLES
            for index in range(len(phases))]

    return {
        "weights_decoded": weights_decoded,
        "weights_returned": weights_returned,
        "fetch_mean": numpy.mean(fetch_times),
        "fetch_max": max(fetch_times),
        "slack_min": min(slack),
        "separation_min": min(separations),
        "separation_median": float(numpy.median(separations)),
        "phase_gaps": gaps,
        "channel_use": block.channel_beats / float(block.now + 1),
        "read_bits": 128.0 * channel / window,
        "port_beats": ports,
        "latency_min": min(latencies),
        "port_idle": idle,
        "channel_stalls": block.channel_stalls,
        "tiles": len(fetch_times),
        "lost": lost,
    }


def describe(name, tiles, result):
    units = [tile.units for tile in tiles]
    apart = result["separation_median"] >= 16
    lines = [
        "%s" % name,
        "  tile length          %.1f units mean (%d to %d), %.2f bits per weight fetched"
        % (numpy.mean(units), min(units), max(units), 128.0 * numpy.mean(units) / 1024),
        "  weights per cycle    %.3f decoded, %.3f returned" % (result["weights_decoded"],
                                                                 result["weights_returned"]),
        "  fetch time           %.0f cycles mean, %d max (fetch start to last beat written)"
        % (result["fetch_mean"], result["fetch_max"]),
        "  least decode slack   %d cycles (last beat written to decode start)" % result["slack_min"],
        "  lost decode cycles   %d over all engines in the window" % result["lost"],
        "  decode start spacing %d min, %.0f median cycles between different engines"
        % (result["separation_min"], result["separation_median"]),
        "  engine phase gaps    %s" % " ".join("%d" % gap for gap in result["phase_gaps"]),
        "  engines              %s" % ("settled apart" if apart else "bunched, not apart"),
        "  read channel         %.0f%% busy, %d stalled beats for credits"
        % (100.0 * result["channel_use"], result["channel_stalls"]),
        "  read data            %.1f of 128 bits a cycle in the window" % result["read_bits"],
        "  return ports         %s beats a cycle" % " ".join("%.3f" % rate for rate in result["port_beats"]),
        "  request latency      %d cycles at least, request to first read address"
        % result["latency_min"],
        "  idle port cycles     %s" % (", ".join("%s %d" % (state, count) for state, count
                                                 in result["port_idle"].most_common()) or "none"),
    ]
    return lines


# ==============================================================
# Scenarios
# ==============================================================

SCENARIOS = [
    ("4-beat fill FIFO, start together", {}),
    ("4-beat fill FIFO, 8 cycles apart", {"stagger": 8}),
    ("4-beat fill FIFO, 32 cycles apart", {"stagger": 32}),
    ("4-beat fill FIFO, 5-cycle credit loop, 8 apart", {"beat_path": 2, "credit_path": 1,
                                                        "stagger": 8}),
    ("4-beat fill FIFO, 5-cycle credit loop, 32 apart", {"beat_path": 2, "credit_path": 1,
                                                         "stagger": 32}),
    ("two tiles per buffer, start together", {"two_per_buffer": True}),
    ("two tiles per buffer, 8 cycles apart", {"two_per_buffer": True, "stagger": 8}),
    ("6-beat fill FIFO, start together", {"credits": 6}),
    ("6-beat fill FIFO, 8 cycles apart", {"credits": 6, "stagger": 8}),
    ("6-beat fill FIFO, 32 cycles apart", {"credits": 6, "stagger": 32}),
    ("6-beat fill FIFO, early fetch 64, together", {"credits": 6, "early": 64}),
    ("6-beat fill FIFO, early fetch 64, 8 apart", {"credits": 6, "early": 64, "stagger": 8}),
]


# The released block: a 6-beat fill FIFO with 6 credits, and the return
# port's handover between tiles
RELEASE = {"credits": 6, "handover": RETURN_HANDOVER}

RELEASE_SCENARIOS = [
    ("4 clusters, start together", {}),
    ("4 clusters, 8 cycles apart", {"stagger": 8}),
    ("4 clusters, 32 cycles apart", {"stagger": 32}),
    ("4 clusters, 50 cycles apart", {"stagger": 50}),
    ("3 clusters, start together", {"requesting": 3}),
    ("3 clusters, 8 cycles apart", {"requesting": 3, "stagger": 8}),
    ("3 clusters, 32 cycles apart", {"requesting": 3, "stagger": 32}),
    ("2 clusters, 8 cycles apart", {"requesting": 2, "stagger": 8}),
]


def run_release_table(tiles, seed, cycles, warmup, engines):
    print("%-34s %8s %6s %6s %6s %6s %7s %7s" % ("scenario", "weights", "lost", "read", "port",
                                                "fetch", "spacing", "latency"))
    print("%-34s %8s %6s %6s %6s %6s %7s %7s" % ("", "/cycle", "cycles", "bits", "beats",
                                                "max", "median", "least"))
    for name, options in RELEASE_SCENARIOS:
        settings = dict(RELEASE, engines=engines)
        settings.update(options)
        block = Block(tiles, seed, **settings)
        block.run(cycles)
        result = report(block, warmup, cycles)
        print("%-34s %8.3f %6d %6.1f %6.3f %6d %7.0f %7d"
              % (name, result["weights_decoded"], result["lost"], result["read_bits"],
                 max(result["port_beats"]), result["fetch_max"], result["separation_median"],
                 result["latency_min"]))


def run_table(tiles, seed, cycles, warmup):
    header = "%-48s %8s %6s %6s %7s %6s %7s" % ("scenario", "weights", "lost", "fetch",
                                                   "spacing", "busy", "stalls")
    print(header)
    print("%-48s %8s %6s %6s %7s %6s %7s" % ("", "/cycle", "cycles", "max", "median", "%", "beats"))
    for name, options in SCENARIOS:
        block = Block(tiles, seed, **options)
        block.run(cycles)
        result = report(block, warmup, cycles)
        print("%-48s %8.3f %6d %6d %7.0f %6.0f %7d"
              % (name, result["weights_decoded"], result["lost"], result["fetch_max"],
                 result["separation_median"], 100.0 * result["channel_use"],
                 result["channel_stalls"]))


# ==============================================================
# Main
# ==============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=60000)
    parser.add_argument("--warmup", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--units", type=int, nargs=2, default=(25, 27),
                        help="range of tile lengths in 16-byte units")
    parser.add_argument("--case", default=None, help="take tile lengths from a case folder")
    parser.add_argument("--table", action="store_true", help="run every scenario")
    parser.add_argument("--release", action="store_true",
                        help="run the released block's scenarios")
    parser.add_argument("--engines", type=int, default=ENGINES)
    parser.add_argument("--clusters", type=int, default=CLUSTERS,
                        help="clusters that request tiles")
    parser.add_argument("--handover", type=int, default=0,
                        help="cycles from a tile's last beat to the next tile's first at a port")
    parser.add_argument("--two-per-buffer", action="store_true",
                        help="let a filling buffer also take the tile after next")
    parser.add_argument("--outstanding", type=int, default=None,
                        help="most bursts in flight at the read master")
    parser.add_argument("--latency", type=int, default=MEMORY_LATENCY)
    parser.add_argument("--credits", type=int, default=FILL_CREDITS,
                        help="fill FIFO depth in beats and credits per engine")
    parser.add_argument("--stagger", type=int, default=0,
                        help="engine e takes its first tile after stagger * e cycles")
    parser.add_argument("--early", type=int, default=0,
                        help="start a fetch this many cycles before its buffer frees")
    arguments = parser.parse_args()

    if arguments.case:
        tiles = case_tiles(arguments.case)
        name = "tiles of %s" % arguments.case
    else:
        tiles = synthetic_tiles(arguments.units[0], arguments.units[1], arguments.seed)
        name = "synthetic tiles"
    if arguments.table:
        units = [tile.units for tile in tiles]
        print("%s, %.1f units mean (%d to %d), %d cycles, window from cycle %d"
              % (name, numpy.mean(units), min(units), max(units), arguments.cycles, arguments.warmup))
        run_table(tiles, arguments.seed, arguments.cycles, arguments.warmup)
        return 0
    if arguments.release:
        units = [tile.units for tile in tiles]
        print("%s, %.1f units mean (%d to %d), %d engines, %d cycles, window from cycle %d"
              % (name, numpy.mean(units), min(units), max(units), arguments.engines,
                 arguments.cycles, arguments.warmup))
        run_release_table(tiles, arguments.seed, arguments.cycles, arguments.warmup,
                          arguments.engines)
        return 0

    if arguments.two_per_buffer:
        name += ", two tiles per buffer"
    if arguments.outstanding:
        name += ", at most %d bursts in flight" % arguments.outstanding
    if arguments.early:
        name += ", fetch starts %d cycles before the buffer frees" % arguments.early
    if arguments.stagger:
        name += ", engines started %d cycles apart" % arguments.stagger
    if arguments.credits != FILL_CREDITS:
        name += ", %d-beat fill FIFO" % arguments.credits
    if arguments.latency != MEMORY_LATENCY:
        name += ", memory latency %d" % arguments.latency
    if arguments.engines != ENGINES:
        name += ", %d engines" % arguments.engines
    if arguments.clusters != CLUSTERS:
        name += ", %d clusters requesting" % arguments.clusters
    if arguments.handover:
        name += ", %d-cycle handover at the ports" % arguments.handover
    block = Block(tiles, arguments.seed, two_per_buffer=arguments.two_per_buffer,
                  outstanding=arguments.outstanding, latency=arguments.latency,
                  early=arguments.early, stagger=arguments.stagger, credits=arguments.credits,
                  engines=arguments.engines, requesting=arguments.clusters,
                  handover=arguments.handover)
    block.run(arguments.cycles)
    result = report(block, arguments.warmup, arguments.cycles)
    for line in describe(name, tiles, result):
        print(line)
    print("FIGURE model_weights_per_cycle %.3f" % result["weights_decoded"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
