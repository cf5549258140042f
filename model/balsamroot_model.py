"""Reference model of Balsamroot-TRN, written from the interface specification."""

from bisect import bisect_left
from collections import deque

CYCLE_PS = 952
GRAY_BUS_PS = 650
LANES = 20
LANES_PER_SUB = 10
DQS = 80
DQS_PER_SUB = 40
ALIGN_ENTRIES = 4
SKID_ENTRIES = 2
COUNT_MAX = 65535
COLUMNS = 2048
ID_VALUE = 0x42524E54


# pointer code

def pointer_width(depth):
    width = 1
    while (1 << width) < 2 * depth:
        width += 1
    return width


def pointer_code(value, depth):
    width = pointer_width(depth)
    biased = value % (2 * depth) + ((1 << width) - 2 * depth) // 2
    return biased ^ (biased >> 1)


def pointer_decode(code, depth):
    width = pointer_width(depth)
    biased = 0
    while code:
        biased ^= code
        code >>= 1
    return biased - ((1 << width) - 2 * depth) // 2


def pointer_codes(depth):
    return [pointer_code(value, depth) for value in range(2 * depth)]


def pointer_lead(write_count, read_count, depth):
    """Lead of a write pointer over a read pointer as the hardware sees it, modulo 2D."""
    return (write_count - read_count) % (2 * depth)


# training patterns

def lfsr_next(state):
    feedback = ((state >> 7) ^ (state >> 5) ^ (state >> 4) ^ (state >> 3)) & 1
    return ((state << 1) & 0xFF) | feedback


def lfsr_beat_slow(state):
    byte = 0
    for ui in range(8):
        byte |= ((state >> 7) & 1) << ui
        state = lfsr_next(state)
    return byte, state


BEAT_TABLE = [lfsr_beat_slow(state) for state in range(256)]


def bit_field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


class PatternSet:
    """Eighty per-DQ LFSRs, as in the pattern generator and again in the comparator."""

    def __init__(self, seeds, select, invert):
        self.seeds = seeds
        self.select = select
        self.invert = invert
        self.state = [0] * DQS
        self.reload()

    def reload(self):
        for dq in range(DQS):
            seed = self.seeds[(self.select >> dq) & 1]
            self.state[dq] = (seed ^ (dq % DQS_PER_SUB)) & 0xFF

    def beat(self, sub):
        """Advance one subchannel's LFSRs by one beat and return its 40 bytes."""
        out = []
        for dq in range(sub * DQS_PER_SUB, (sub + 1) * DQS_PER_SUB):
            byte, self.state[dq] = BEAT_TABLE[self.state[dq]]
            if (self.invert >> dq) & 1:
                byte ^= 0xFF
            out.append(byte)
        return out


def pack_bytes(low_bytes, high_bytes):
    """640-bit bus word from the 40 DQ bytes of each subchannel (DQ n UI u in bit 8n + u)."""
    return int.from_bytes(bytes(low_bytes) + bytes(high_bytes), "little")


def unpack_bytes(word):
    raw = word.to_bytes(DQS, "little")
    return list(raw[:DQS_PER_SUB]), list(raw[DQS_PER_SUB:])


class WritePath:
    """ctl_wr to phy_wr, two cycles, with the pattern in place of the data during RUN."""

    def __init__(self, patterns):
        self.patterns = patterns
        self.stages = deque([(0, 0), (0, 0)])

    def cycle(self, valid, data, running):
        """One core cycle: returns (phy_wr_valid, phy_wr_data) as driven in this cycle."""
        if running and valid:
            low, high = unpack_bytes(data)
            if valid & 1:
                low = self.patterns.beat(0)
            if valid & 2:
                high = self.patterns.beat(1)
            data = pack_bytes(low, high)
        self.stages.append((valid, data if valid else 0))
        return self.stages.popleft()


# comparator and edge finder

class Comparator:
    """The counters keep their value from step to step and are cleared only by a store, a discard or reset."""

    def __init__(self, seeds, select, invert, counts=None):
        self.expected = PatternSet(seeds, select, invert)
        self.counts = counts if counts is not None else [0] * DQS
        self.compared = [0, 0]

    def start_step(self):
        self.expected.reload()
        self.compared = [0, 0]

    def store(self):
        counts = list(self.counts)
        self.counts[:] = [0] * DQS
        return counts

    def discard(self):
        self.counts[:] = [0] * DQS

    def compare(self, sub, data_bytes):
        expected = self.expected.beat(sub)
        base = sub * DQS_PER_SUB
        for j in range(DQS_PER_SUB):
            errors = bin(expected[j] ^ data_bytes[j]).count("1")
            self.counts[base + j] = min(COUNT_MAX, self.counts[base + j] + errors)
        self.compared[sub] += 1


def map_word(counts, map_index):
    word = 0
    for j in range(8):
        word |= counts[8 * map_index + j] << (16 * j)
    return word


def map_counts(word):
    return [(word >> (16 * j)) & 0xFFFF for j in range(8)]


def find_edges(counts, threshold, first_step):
    """Left and right edge of the widest passing run of one DQ, lowest run on ties."""
    best_start = None
    best_length = 0
    run_start = None
    for index, count in enumerate(counts):
        if count <= threshold:
            if run_start is None:
                run_start = index
            length = index - run_start + 1
            if length > best_length:
                best_length = length
                best_start = run_start
        else:
            run_start = None
    if best_length == 0:
        return 255, 0
    return first_step + best_start, first_step + best_start + best_length - 1


def table_word(edges, table_index):
    word = 0
    for j in range(16):
        left, right = edges[16 * table_index + j]
        word |= (left | (right << 8)) << (16 * j)
    return word


def table_edges(word):
    return [((word >> (16 * j)) & 0xFF, (word >> (16 * j + 8)) & 0xFF) for j in range(16)]


# registers

RO, WO, RW, RW1C = "RO", "WO", "RW", "RW1C"

REGISTERS = [
    (0x000, "ID", RO, 0xFF_FFFF_FFFF, None),
    (0x008, "CONTROL", WO, 0xF, 0),
    (0x010, "STATUS", RO, 0x1_00FF_3FF3, 0),
    (0x018, "SWEEP", RW, 0xFFFF_FF03_FFFF_3F3F, 0x0001_1F00_FF00_3F00),
    (0x020, "MR", RW, 0xFFFF_FFFF, 0x0100_700A),
    (0x028, "PATTERN", RW, 0xFFFF, 0x5AA5),
    (0x030, "DQ_SELECT0", RW, (1 << 64) - 1, 0),
    (0x038, "DQ_SELECT1", RW, 0xFFFF, 0),
    (0x040, "DQ_INVERT0", RW, (1 << 64) - 1, 0),
    (0x048, "DQ_INVERT1", RW, 0xFFFF, 0),
    (0x050, "THRESHOLD", RW, 0xFFFF, 0),
    (0x058, "REFRESH", RW, 0x0FFF_0FFF_FFFF, 0x0310_0136_1000),
    (0x060, "TRAIN_ADDR", RW, 0x3_FFFF_FFFF, 0),
    (0x068, "LANE_OFFSET", RW, 0xFF_FFFF_FFFF, 0),
    (0x070, "LANE_ARRIVAL", RO, 0xFF_FFFF_FFFF, 0),
    (0x078, "LANE_SLIP", RW1C, 0xF_FFFF, 0),
    (0x080, "LANE_OVERFLOW", RW1C, 0xF_FFFF, 0),
    (0x088, "LANE_LAP", RO, 0xF_FFFF, 0),
    (0x090, "FLUSH", RW1C, 0x3, 0),
    (0x098, "DRAIN", RW, 0xFFFF, 64),
    (0x0A0, "TIMEOUT", RW, 0xFFFF, 1024),
]

ADDRESS = {name: address for address, name, _, _, _ in REGISTERS}
BY_ADDRESS = {address: (name, access, mask, reset) for address, name, access, mask, reset in REGISTERS}
LOCKED_IN_RUN = {"SWEEP", "MR", "PATTERN", "DQ_SELECT0", "DQ_SELECT1", "DQ_INVERT0",
                 "DQ_INVERT1", "THRESHOLD", "REFRESH", "TRAIN_ADDR"}

CONTROL_START, CONTROL_NEXT, CONTROL_STOP, CONTROL_ABORT = 1, 2, 4, 8
IDLE, RUN, DONE = 0, 1, 2
ERROR_NONE, ERROR_ABORTED, ERROR_LANE, ERROR_FLUSH, ERROR_TIMEOUT = 0, 1, 2, 3, 4

STATUS_OK, STATUS_BUSY, STATUS_OPCODE, STATUS_ADDRESS, STATUS_LENGTH = 0, 1, 2, 3, 4
OP_REG_WRITE, OP_REG_READ, OP_MAP_READ, OP_TABLE_READ, OP_DELAY_WRITE = 0x01, 0x02, 0x10, 0x11, 0x20

CMD_WRITE, CMD_READ, CMD_REFRESH, CMD_MODE = 1, 2, 3, 4


def sweep_fields(value):
    beats = bit_field(value, 48, 16)
    return {
        "vref_first": bit_field(value, 0, 6),
        "vref_last": bit_field(value, 8, 6),
        "delay_first": bit_field(value, 16, 8),
        "delay_last": bit_field(value, 24, 8),
        "rank": bit_field(value, 32, 2),
        "settle": bit_field(value, 40, 8),
        "beats": beats if beats else 1,
    }


def sweep_value(vref_first, vref_last, delay_first, delay_last, rank, settle, beats):
    return (vref_first | (vref_last << 8) | (delay_first << 16) | (delay_last << 24)
            | (rank << 32) | (settle << 40) | (beats << 48))


def refresh_fields(value):
    return {
        "trefi": bit_field(value, 0, 16),
        "trfc": bit_field(value, 16, 12),
        "tmrd": bit_field(value, 32, 8),
        "rank_mask": bit_field(value, 40, 4),
    }


def refresh_value(trefi, trfc, tmrd, rank_mask):
    return trefi | (trfc << 16) | (tmrd << 32) | (rank_mask << 40)


def train_addr_fields(value):
    return {
        "bank_group": bit_field(value, 0, 3),
        "bank": bit_field(value, 3, 2),
        "row": bit_field(value, 5, 18),
        "column": bit_field(value, 23, 11),
    }


def train_addr_value(bank_group, bank, row, column):
    return bank_group | (bank << 3) | (row << 5) | (column << 23)


def step_blocks(beats):
    """Beat ranges of a step, each written and then read back before the next is written."""
    return [range(first, min(first + COLUMNS, beats)) for first in range(0, beats, COLUMNS)]


def command_word(opcode, rank=0, bank_group=0, bank=0, row=0, column=0, mr_address=0, mr_data=0):
    return ((opcode << 60) | (rank << 56) | (bank_group << 48) | (bank << 46) | (row << 28)
            | (column << 16) | (mr_address << 8) | mr_data)


# PHY model used by the cases

class WindowPhy:
    """PHY and DRAM stand-in that returns each step's writes in order, with errors set by windows.

    windows[k][n] is (left, right) of DQ n at Vref index k.
    """

    def __init__(self, windows, vref_first):
        self.windows = windows
        self.vref_first = vref_first
        self.delay = 0
        self.vref = vref_first
        self.stored = {}
        self.mode_writes = []

    def delay_update(self, all_bits, dq, value):
        if all_bits:
            self.delay = value

    def mode_write(self, rank, address, data, vref_address):
        self.mode_writes.append((rank, address, data))
        if address == vref_address:
            self.vref = data

    def error_mask(self, dq):
        left, right = self.windows[self.vref - self.vref_first][dq]
        x = self.delay
        if x < left - 1 or x > right + 1:
            return 0xFF
        if x == left - 1 or x == right + 1:
            return 0x01
        return 0x00

    def write(self, column, data):
        self.stored[column] = data

    def read(self, column):
        low, high = unpack_bytes(self.stored[column])
        low = [byte ^ self.error_mask(j) for j, byte in enumerate(low)]
        high = [byte ^ self.error_mask(DQS_PER_SUB + j) for j, byte in enumerate(high)]
        return pack_bytes(low, high)


# sweep timing estimate

class SweepTiming:
    """Cycle estimate of a sweep under stated bench assumptions.

    One command is accepted per cycle, the bench answers a read after read_latency cycles,
    and the per-step overheads below stand in for the sequencer's own pipeline.
    """

    def __init__(self, read_latency=24, step_overhead=6, edge_overhead=8, start_overhead=4):
        self.read_latency = read_latency
        self.step_overhead = step_overhead
        self.edge_overhead = edge_overhead
        self.start_overhead = start_overhead
        self.reset()

    def reset(self):
        self.cycle = 0
        self.start = 0
        self.owed = {}
        self.issued_refresh = {}
        self.blocked_until = {}
        self.refreshes = 0
        self.commands = 0

    def begin(self, refresh):
        self.reset()
        self.trefi = max(1, refresh["trefi"])
        self.trfc = refresh["trfc"]
        self.tmrd = refresh["tmrd"]
        self.ranks = [rank for rank in range(4) if (refresh["rank_mask"] >> rank) & 1]
        for rank in range(4):
            self.owed[rank] = 0
            self.issued_refresh[rank] = 0
            self.blocked_until[rank] = 0
        self.cycle = self.start_overhead

    def _accrue(self):
        due = (self.cycle - self.start) // self.trefi
        for rank in self.ranks:
            self.owed[rank] = min(4, due - self.issued_refresh[rank])

    def _refresh(self, rank):
        self.cycle = max(self.cycle, self.blocked_until[rank])
        self.cycle += 1
        self.blocked_until[rank] = self.cycle + self.trfc
        self.issued_refresh[rank] += 1
        self.owed[rank] -= 1
        self.refreshes += 1
        self.commands += 1

    def command(self, rank, mode_write=False):
        self._accrue()
        for other in self.ranks:
            while self.owed[other] >= 4:
                self._refresh(other)
                self._accrue()
        self.cycle = max(self.cycle, self.blocked_until[rank])
        self.cycle += 1
        self.commands += 1
        if mode_write:
            self.blocked_until[rank] = self.cycle + self.tmrd

    def between_steps(self):
        self._accrue()
        for rank in self.ranks:
            while self.owed[rank] > 0:
                self._refresh(rank)
                self._accrue()

    def wait(self, cycles):
        self.cycle += cycles


# engine: registers, sequencer at transaction level, maps, tables

class Engine:
    def __init__(self, depth=6, timing=None):
        self.depth = depth
        self.timing = timing or SweepTiming()
        self.reset_core()

    def reset_core(self):
        self.regs = {}
        for address, name, access, mask, reset in REGISTERS:
            self.regs[name] = reset if reset is not None else 0
        self.regs["ID"] = ID_VALUE | (self.depth << 32)
        self.state = IDLE
        self.error = ERROR_NONE
        self.vref_step = 0
        self.delay_step = 0
        self.ctl_ready = True
        self.dfe_value = None
        self.maps = [[0] * 256 for _ in range(10)]
        self.tables = [[0] * 64 for _ in range(5)]
        self.counts = [0] * DQS
        self.delay_updates = []
        self.commands = []
        self.phy_writes = []
        self.sweep_cycles = []
        self.pending = None

    def status_value(self):
        return (self.state | (self.error << 4) | (self.vref_step << 8) | (self.delay_step << 16)
                | (int(self.ctl_ready) << 32))

    # register access

    def read_register(self, address):
        name, access, mask, _ = BY_ADDRESS[address]
        if name == "STATUS":
            return self.status_value()
        if access == WO:
            return 0
        return self.regs[name] & mask

    def write_register(self, address, data):
        """Return the packet status of a register write."""
        name, access, mask, _ = BY_ADDRESS[address]
        if name in LOCKED_IN_RUN and self.state == RUN:
            return STATUS_BUSY
        if access == RW:
            self.regs[name] = data & mask
        elif access == RW1C:
            self.regs[name] &= ~data & mask
        elif name == "CONTROL":
            self.control(data & mask)
        return STATUS_OK

    def control(self, value):
        start, advance, stop, abort = [(value >> bit) & 1 for bit in range(4)]
        if abort and self.state == RUN:
            self.state = DONE
            self.error = ERROR_ABORTED
            self.pending = None
        elif stop:
            self.state = IDLE
            self.pending = None
        elif start and self.state in (IDLE, DONE):
            self.begin_sweep(self.mr("dfe_value"))
        elif advance and self.state == DONE:
            step = self.mr("dfe_step")
            base = self.dfe_value if self.dfe_value is not None else self.mr("dfe_value")
            self.begin_sweep((base + step) & 0xFF)

    def mr(self, field):
        offsets = {"vref_addr": 0, "dfe_addr": 8, "dfe_value": 16, "dfe_step": 24}
        return bit_field(self.regs["MR"], offsets[field], 8)

    def begin_sweep(self, dfe_value):
        self.state = RUN
        self.error = ERROR_NONE
        self.dfe_value = dfe_value
        self.pending = dfe_value

    # sweep

    def run_sweep(self, phy, end_early=None):
        """Run the sweep started by CONTROL.start or CONTROL.next to DONE.

        end_early = (step, beats, code) ends the sweep in the step'th delay step of the sweep, counted
        from 0, once beats read beats of each subchannel have been compared, with error code code.
        """
        assert self.state == RUN
        sweep = sweep_fields(self.regs["SWEEP"])
        refresh = refresh_fields(self.regs["REFRESH"])
        address = train_addr_fields(self.regs["TRAIN_ADDR"])
        pattern = self.regs["PATTERN"]
        seeds = (pattern & 0xFF, (pattern >> 8) & 0xFF)
        select = self.regs["DQ_SELECT0"] | (self.regs["DQ_SELECT1"] << 64)
        invert = self.regs["DQ_INVERT0"] | (self.regs["DQ_INVERT1"] << 64)
        threshold = self.regs["THRESHOLD"]
        rank = sweep["rank"]
        beats = sweep["beats"]
        delays = list(range(sweep["delay_first"], sweep["delay_last"] + 1))
        vrefs = list(range(sweep["vref_first"], sweep["vref_last"] + 1))
        assert delays and vrefs, "first step above last step"

        generator = PatternSet(seeds, select, invert)
        comparator = Comparator(seeds, select, invert, self.counts)
        step_index = 0
        timing = self.timing
        timing.begin(refresh)
        sweep_commands = []
        step_writes = []

        def mode_write(mr_address, data):
            sweep_commands.append(command_word(CMD_MODE, rank=rank, mr_address=mr_address, mr_data=data))
            timing.command(rank, mode_write=True)
            phy.mode_write(rank, mr_address, data, self.mr("vref_addr"))

        mode_write(self.mr("dfe_addr"), self.dfe_value)
        for vref in vrefs:
            self.vref_step = vref
            mode_write(self.mr("vref_addr"), vref)
            for delay in delays:
                self.delay_step = delay
                self.delay_updates.append((1, 0, delay))
                phy.delay_update(1, 0, delay)
                timing.wait(1 + sweep["settle"])

                generator.reload()
                comparator.start_step()
                ending = end_early is not None and end_early[0] == step_index
                for block in step_blocks(beats):
                    columns = [(address["column"] + k) % COLUMNS for k in block]
                    for column in columns:
                        data = pack_bytes(generator.beat(0), generator.beat(1))
                        if vref == vrefs[0] and delay == delays[0]:
                            step_writes.append(data)
                        phy.write(column, data)
                        sweep_commands.append(command_word(
                            CMD_WRITE, rank, address["bank_group"], address["bank"], address["row"], column))
                        timing.command(rank)
                    for column in columns:
                        if ending and comparator.compared[0] >= end_early[1]:
                            break
                        sweep_commands.append(command_word(
                            CMD_READ, rank, address["bank_group"], address["bank"], address["row"], column))
                        timing.command(rank)
                        low, high = unpack_bytes(phy.read(column))
                        comparator.compare(0, low)
                        comparator.compare(1, high)
                    if ending and comparator.compared[0] >= end_early[1]:
                        break
                timing.wait(timing.read_latency + timing.step_overhead)
                if ending:
                    return self.end_early(end_early[2], sweep_commands, step_writes, comparator)

                counts = comparator.store()
                for index in range(10):
                    self.maps[index][delay] = map_word(counts, index)
                timing.between_steps()
                step_index += 1

            edges = []
            for dq in range(DQS):
                counts = [map_counts(self.maps[dq // 8][delay])[dq % 8] for delay in delays]
                edges.append(find_edges(counts, threshold, delays[0]))
            for index in range(5):
                self.tables[index][vref] = table_word(edges, index)
            timing.wait(len(delays) + timing.edge_overhead)

        self.state = DONE
        self.error = ERROR_NONE
        self.pending = None
        self.commands.append(sweep_commands)
        self.phy_writes.append(step_writes)
        self.sweep_cycles.append(timing.cycle)
        return timing.cycle

    def end_early(self, code, sweep_commands, step_writes, comparator):
        """DONE with an error code; the counts of the step in progress are never written to a map."""
        comparator.discard()
        self.state = DONE
        self.error = code
        self.pending = None
        self.commands.append(sweep_commands)
        self.phy_writes.append(step_writes)
        self.sweep_cycles.append(self.timing.cycle)
        return self.timing.cycle


def request_carried_out(last_word_cycle, ready_low_cycle):
    """ready_low_cycle is the first cycle with ctl_ready low, None if it stays high.

    last_word_cycle is None for a request abandoned before its last word was transferred.
    """
    if last_word_cycle is None:
        return False
    return ready_low_cycle is None or ready_low_cycle > last_word_cycle + 1


class PacketPort:
    """Request and response packets against an Engine."""

    def __init__(self, engine, phy=None):
        self.engine = engine
        self.phy = phy

    @staticmethod
    def header(opcode, tag, count, address):
        return (opcode << 56) | (tag << 48) | (count << 32) | address

    @staticmethod
    def response_header(opcode, tag, status, words):
        return (opcode << 56) | (tag << 48) | (status << 40) | words

    @staticmethod
    def split_response(words):
        head = words[0]
        return {
            "opcode": head >> 56,
            "tag": (head >> 48) & 0xFF,
            "status": (head >> 40) & 0xFF,
            "words": head & 0xFFFF,
            "data": words[1:],
        }

    def request(self, words):
        """words: the request packet, the last one carrying last. Returns the response words."""
        head = words[0]
        opcode = head >> 56
        tag = (head >> 48) & 0xFF
        count = (head >> 32) & 0xFFFF
        address = head & 0xFFFF_FFFF
        status, data = self._serve(opcode, count, address, words[1:])
        if status != STATUS_OK:
            data = []
        return [self.response_header(opcode, tag, status, len(data))] + data

    def _serve(self, opcode, count, address, payload):
        engine = self.engine
        if opcode not in (OP_REG_WRITE, OP_REG_READ, OP_MAP_READ, OP_TABLE_READ, OP_DELAY_WRITE):
            return STATUS_OPCODE, []
        expected = 1 if opcode == OP_REG_WRITE else 0
        if len(payload) != expected:
            return STATUS_LENGTH, []
        entries = count if count else 1
        if opcode in (OP_MAP_READ, OP_TABLE_READ) and entries > 256:
            return STATUS_LENGTH, []

        if opcode in (OP_REG_WRITE, OP_REG_READ):
            if address not in BY_ADDRESS:
                return STATUS_ADDRESS, []
            if opcode == OP_REG_READ:
                return STATUS_OK, [engine.read_register(address)]
            return engine.write_register(address, payload[0]), []

        if opcode == OP_MAP_READ:
            index = (address >> 8) & 0xF
            if address >> 12 or index > 9:
                return STATUS_ADDRESS, []
            if engine.state == RUN:
                return STATUS_BUSY, []
            data = []
            for k in range(entries):
                word = engine.maps[index][(address + k) & 0xFF]
                data += [word & ((1 << 64) - 1), word >> 64]
            return STATUS_OK, data

        if opcode == OP_TABLE_READ:
            index = (address >> 8) & 0x7
            if address >> 11 or address & 0xC0 or index > 4:
                return STATUS_ADDRESS, []
            if engine.state == RUN:
                return STATUS_BUSY, []
            data = []
            for k in range(entries):
                word = engine.tables[index][(address + k) & 0x3F]
                data += [(word >> (64 * quarter)) & ((1 << 64) - 1) for quarter in range(4)]
            return STATUS_OK, data

        all_bits = (address >> 15) & 1
        dq = (address >> 8) & 0x7F
        value = address & 0xFF
        if address >> 16 or (not all_bits and dq >= DQS):
            return STATUS_ADDRESS, []
        if engine.state == RUN:
            return STATUS_BUSY, []
        engine.delay_updates.append((all_bits, dq, value))
        if self.phy is not None:
            self.phy.delay_update(all_bits, dq, value)
        return STATUS_OK, []

    def request_across_fall(self, words, last_word_cycle, ready_low_cycle, response_last_cycle=None):
        """Returns whether the request was carried out, and its response unless ctl_ready fell first."""
        if not request_carried_out(last_word_cycle, ready_low_cycle):
            return False, None
        response = self.request(words)
        if ready_low_cycle is not None and (response_last_cycle is None or response_last_cycle >= ready_low_cycle):
            return True, None
        return True, response

    # convenience

    def write(self, name_or_address, data, tag=0):
        address = ADDRESS.get(name_or_address, name_or_address)
        return self.split_response(self.request([self.header(OP_REG_WRITE, tag, 0, address), data]))

    def read(self, name_or_address, tag=0):
        address = ADDRESS.get(name_or_address, name_or_address)
        return self.split_response(self.request([self.header(OP_REG_READ, tag, 0, address)]))

    def read_map(self, index, first, entries, tag=0):
        response = self.split_response(self.request(
            [self.header(OP_MAP_READ, tag, entries, (index << 8) | first)]))
        data = response["data"]
        response["entries"] = [data[2 * k] | (data[2 * k + 1] << 64) for k in range(len(data) // 2)]
        return response

    def read_table(self, index, first, entries, tag=0):
        response = self.split_response(self.request(
            [self.header(OP_TABLE_READ, tag, entries, (index << 8) | first)]))
        data = response["data"]
        response["entries"] = [sum(data[4 * k + q] << (64 * q) for q in range(4))
                               for k in range(len(data) // 4)]
        return response


# read return at cycle level

class ReadReturn:
    """Lane receivers, deskew and the ctl_rd output at core-cycle resolution.

    Core edge c is at c * CYCLE_PS. A lane word launched at rck edge e of its lane is
    captured at edge e + 1 and written at edge e + 2, and its write-pointer change reaches
    the synchronizer gray_delay_ps later. Every input is given in picoseconds.
    """

    def __init__(self, depth=6, offsets=None, gray_delay_ps=None, drain_cycles=64,
                 same_cycle_credit=True):
        assert depth % 2 == 0 and 4 <= depth <= 10
        self.depth = depth
        self.offsets = list(offsets) if offsets is not None else [0] * LANES
        self.gray_delay = list(gray_delay_ps) if gray_delay_ps is not None else [300] * LANES
        assert all(0 <= delay < GRAY_BUS_PS for delay in self.gray_delay)
        self.drain_cycles = drain_cycles
        self.same_cycle_credit = same_cycle_credit

    def run(self, lane_words, rck_edge, ready=None, cycles=None):
        """lane_words[i]: list of (rck edge index, token); rck_edge(i, e): time in ps.

        ready(c) gives ctl_rd_ready as sampled at core edge c (default always high).
        """
        depth = self.depth
        ready = ready or (lambda cycle: True)
        writes = []
        for lane in range(LANES):
            events = []
            for edge, token in lane_words[lane]:
                events.append((rck_edge(lane, edge + 2), token, rck_edge(lane, edge)))
            assert all(a[0] < b[0] for a, b in zip(events, events[1:]))
            writes.append(events)
        times = [[event[0] for event in events] for events in writes]
        if cycles is None:
            last = max((events[-1][0] for events in writes if events), default=0)
            cycles = int(last // CYCLE_PS) + 64 + self.drain_cycles

        sync1 = [0] * LANES
        sync2 = [0] * LANES
        read_count = [0] * LANES
        fifo = [deque() for _ in range(LANES)]
        checks = [deque() for _ in range(LANES)]
        read_history = [[(-10 ** 9, 0)] for _ in range(LANES)]
        draining = [False, False]
        quiet = [0, 0]
        release_reg = None
        output = None
        skid = deque()
        ready_registered = True

        result = {
            "beats": [], "overflow": [0] * LANES, "overflow_cycle": [None] * LANES,
            "flush": [0, 0], "flush_cycles": [[], []], "drain_end": [[], []],
            "slip": [0] * LANES, "arrival": [0] * LANES, "lap": [0] * LANES,
            "corrupt": [], "discarded": [0] * LANES, "ctl_ready": [],
            "latency_ps": [], "max_skid": 0, "max_lead": [0] * LANES,
        }

        for cycle in range(cycles):
            now = cycle * CYCLE_PS
            ready_now = ready(cycle)

            # output transfer
            transferred = output is not None and ready_now
            if transferred:
                result["beats"].append((cycle, output))

            # release decision
            released = {}
            for sub in (0, 1):
                lanes = range(sub * LANES_PER_SUB, (sub + 1) * LANES_PER_SUB)
                if draining[sub] or not ready_registered:
                    continue
                if all(fifo[i] and fifo[i][0]["entry"] + self.offsets[i] + 1 <= cycle for i in lanes):
                    released[sub] = [fifo[i][0] for i in lanes]

            # overrun checks
            overrun = []
            for lane in range(LANES):
                sub = lane // LANES_PER_SUB
                lead = pointer_lead(sync2[lane], read_count[lane], depth)
                result["max_lead"][lane] = max(result["max_lead"][lane], sync2[lane] - read_count[lane])
                found = lead > depth
                while checks[lane] and checks[lane][0][0] <= cycle:
                    _, popped = checks[lane].popleft()
                    if pointer_lead(sync2[lane], popped, depth) > depth:
                        found = True
                if found and not draining[sub]:
                    overrun.append(lane)

            # pops
            popped_now = [None] * LANES
            for lane in range(LANES):
                sub = lane // LANES_PER_SUB
                visible = sync2[lane] - read_count[lane]
                if draining[sub]:
                    result["discarded"][lane] += visible
                    read_count[lane] = sync2[lane]
                    continue
                occupancy = len(fifo[lane])
                if self.same_cycle_credit and sub in released:
                    occupancy -= 1
                if visible > 0 and occupancy < ALIGN_ENTRIES:
                    pointer = read_count[lane]
                    completed = bisect_left(times[lane], now)
                    latest = pointer + depth * ((completed - 1 - pointer) // depth)
                    token, launch = writes[lane][pointer][1], writes[lane][pointer][2]
                    if latest != pointer:
                        result["corrupt"].append((cycle, lane, pointer))
                        token = ("corrupt", writes[lane][latest][1])
                    popped_now[lane] = {"token": token, "entry": cycle, "launch": launch, "pointer": pointer}
                    read_count[lane] += 1
                    read_history[lane].append((now, read_count[lane]))
                    checks[lane].append((cycle + 3, pointer))

            # alignment fifos, arrival and slip
            beat_parts = {}
            for sub, heads in released.items():
                lanes = list(range(sub * LANES_PER_SUB, (sub + 1) * LANES_PER_SUB))
                eligible = [head["entry"] + self.offsets[i] for head, i in zip(heads, lanes)]
                waits = [cycle - 1 - value for value in eligible]
                for lane, wait, value in zip(lanes, waits, eligible):
                    result["arrival"][lane] = min(3, wait - min(waits))
                    if value - min(eligible) > 1:
                        result["slip"][lane] = 1
                last_lane = lanes[max(range(LANES_PER_SUB), key=lambda k: (eligible[k], heads[k]["launch"]))]
                beat_parts[sub] = {
                    "tokens": [head["token"] for head in heads],
                    "launch": heads[last_lane - sub * LANES_PER_SUB]["launch"],
                    "launches": [head["launch"] for head in heads],
                    "lane": last_lane,
                    "offset": self.offsets[last_lane],
                }
                for lane in lanes:
                    fifo[lane].popleft()
            for lane in range(LANES):
                if popped_now[lane] is not None:
                    fifo[lane].append(popped_now[lane])
                    assert len(fifo[lane]) <= ALIGN_ENTRIES

            # overrun starts a drain
            for lane in overrun:
                sub = lane // LANES_PER_SUB
                result["overflow"][lane] = 1
                if result["overflow_cycle"][lane] is None:
                    result["overflow_cycle"][lane] = cycle
                if not draining[sub]:
                    draining[sub] = True
                    quiet[sub] = 0
                    result["flush"][sub] = 1
                    result["flush_cycles"][sub].append(cycle)
                    for i in range(sub * LANES_PER_SUB, (sub + 1) * LANES_PER_SUB):
                        result["discarded"][i] += len(fifo[i])
                        fifo[i].clear()
                        checks[i].clear()
                        result["arrival"][i] = 0
                    beat_parts.pop(sub, None)
                    if release_reg is not None:
                        release_reg["parts"].pop(sub, None)
                        if not release_reg["parts"]:
                            release_reg = None

            # output register, skid buffer and release register
            if output is None or transferred:
                if skid:
                    output = skid.popleft()
                elif release_reg is not None:
                    output = release_reg
                    release_reg = None
                else:
                    output = None
                if output is not None:
                    output["appear"] = cycle
                    for part in output["parts"].values():
                        result["latency_ps"].append(
                            now - part["launch"] - part["offset"] * CYCLE_PS)
            if release_reg is not None:
                skid.append(release_reg)
            assert len(skid) <= SKID_ENTRIES, "skid buffer overflow"
            result["max_skid"] = max(result["max_skid"], len(skid))
            release_reg = {"parts": beat_parts} if beat_parts else None
            ready_registered = ready_now

            # synchronizers and drain
            shown = [False, False]
            for lane in range(LANES):
                new_sample = bisect_left(times[lane], now - self.gray_delay[lane])
                if sync1[lane] != sync2[lane]:
                    shown[lane // LANES_PER_SUB] = True
                sync2[lane] = sync1[lane]
                sync1[lane] = new_sample
            for sub in (0, 1):
                if draining[sub]:
                    quiet[sub] = 0 if shown[sub] else quiet[sub] + 1
                    if quiet[sub] >= self.drain_cycles:
                        draining[sub] = False
                        result["drain_end"][sub].append(cycle)
            result["ctl_ready"].append(not (draining[0] or draining[1]))

        # lap alarm: the lane side sees the read pointer through two rck edges
        for lane in range(LANES):
            history = read_history[lane]
            position = 0
            for index, (write_time, _, _) in enumerate(writes[lane]):
                seen = write_time - 2 * CYCLE_PS - self.gray_delay[lane]
                while position + 1 < len(history) and history[position + 1][0] <= seen:
                    position += 1
                if index + 1 - history[position][1] > depth:
                    result["lap"][lane] = 1
        return result


def subchannel_streams(result):
    """Per-subchannel token lists in delivery order, from ReadReturn.run's result."""
    streams = [[], []]
    for _, beat in result["beats"]:
        for sub, part in beat["parts"].items():
            streams[sub].append(part["tokens"])
    return streams
