# Pelister-SR reference model

TRACE_MAX = 4095
WORDS = 512
SCRUB_WORDS = 64
SCRUB_BLOCKS = 8
LINK_SOURCE = 4

OKAY = 0
ERROR = 1

# Cluster input types
CLU_SPIKE = 0
CLU_POST = 1
CLU_MARKER = 2
CLU_MALFORMED = 3

# Step marker kinds
STEP_START = 0
FORWARD_DONE = 1
REVERSE_DONE = 2

# Register reset values
TRACE_INC_RESET = 0x100


def decay_reset():
    return [4096] + [4096 - 256 * d for d in range(1, 16)]


def decay(value, difference, factors):
    if difference == 0:
        return value
    return (value * factors[difference]) >> 12


def saturate(value):
    return min(value, TRACE_MAX)


def group_words(base, length):
    count = (length + 1) // 2
    return [(base + i) % WORDS for i in range(count)]


# Word formats

def spike_in(neuron):
    return (CLU_SPIKE << 30) | (neuron & 0x1FF)


def post_in(neuron):
    return (CLU_POST << 30) | (neuron & 0x1FF)


def end_forward():
    return CLU_MARKER << 30


def end_reverse():
    return (CLU_MARKER << 30) | (1 << 29)


def spike_out(source, group):
    return ((source & 7) << 24) | (group & 0x3FF)


def header_out(source, neuron, base, length, tag):
    return ((1 << 30) | ((source & 3) << 28) | ((neuron & 0x1FF) << 19)
            | ((base & 0x1FF) << 10) | (((length - 1) & 0xF) << 6) | (tag & 0xF))


def step_marker(kind, step):
    return (2 << 30) | ((kind & 3) << 28) | (step & 0xF)


def writeback(tag, pair, last, odd, even):
    return ((tag & 0xF) << 28) | ((pair & 7) << 25) | ((1 if last else 0) << 24) | ((odd & 0xFFF) << 12) | (even & 0xFFF)


def link_marker():
    return 2 << 30


class StepBlocked(Exception):
    """A step that cannot end, because an input waits on a word that never comes."""


def forward_entry(mask, group, link_index):
    return (mask & 0x1F) | ((group & 0x3FF) << 5) | ((link_index & 0xFF) << 15)


def unpack_forward(entry):
    return entry & 0x1F, (entry >> 5) & 0x3FF, (entry >> 15) & 0xFF


def reverse_entry(mask, base, length):
    return (mask & 0xF) | ((base & 0x1FF) << 4) | (((length - 1) & 0xF) << 13)


def unpack_reverse(entry):
    return entry & 0xF, (entry >> 4) & 0x1FF, ((entry >> 13) & 0xF) + 1


def inbound_entry(mask, group):
    return (mask & 0xF) | ((group & 0x3FF) << 4)


def unpack_inbound(entry):
    return entry & 0xF, (entry >> 4) & 0x3FF


def pack_trace(even_value, even_stamp, odd_value, odd_stamp):
    return (even_value & 0xFFF) | ((even_stamp & 0xF) << 12) | ((odd_value & 0xFFF) << 16) | ((odd_stamp & 0xF) << 28)


def unpack_trace(raw):
    return [[raw & 0xFFF, (raw >> 12) & 0xF], [(raw >> 16) & 0xFFF, (raw >> 28) & 0xF]]


# Address map

def decode(address, size):
    """Return the target of an AHB access as a tuple, or None for an ERROR response."""
    if size != 2 or address & 3:
        return None
    address &= 0xFFFFF
    if address == 0x00000:
        return ("status",)
    if 0x00100 <= address <= 0x00108:
        return ("top", (address - 0x100) >> 2)
    if 0x01000 <= address <= 0x013FC:
        return ("inbound", (address - 0x01000) >> 2)
    if 0x01400 <= address <= 0x017FC:
        return ("outbound", (address - 0x01400) >> 2)
    if 0x40000 <= address <= 0x7FFFF:
        part = (address - 0x40000) >> 16
        offset = address & 0xFFFF
        if offset & 0xC000:
            return None
        if offset <= 0x07FC:
            return ("forward", part, offset >> 2)
        if offset <= 0x0FFC:
            return ("reverse", part, (offset - 0x800) >> 2)
        if 0x1000 <= offset <= 0x17FC:
            return ("trace", part, (offset - 0x1000) >> 2)
        if 0x2000 <= offset <= 0x2050:
            return ("register", part, (offset - 0x2000) >> 2)
    return None


class Partition:
    def __init__(self, index):
        self.index = index
        self.forward = {}
        self.reverse = {}
        self.trace = [[[0, 0], [0, 0]] for _ in range(WORDS)]
        self.trace_inc = TRACE_INC_RESET
        self.decay = decay_reset()
        self.marker_err = 0
        self.word_err = 0
        self.fwd_count = 0
        self.rev_count = 0
        self.tag = 0
        self.scrub_block = 0
        self.phase = 0
        self.step = 0

    def update(self, word, stamp, half=None):
        for h in (0, 1):
            value, stored = self.trace[word][h]
            self.trace[word][h] = [decay(value, (stamp - stored) % 16, self.decay), stamp % 16]
        if half is not None:
            self.trace[word][half][0] = saturate(self.trace[word][half][0] + self.trace_inc)

    def increment(self, group, stamp):
        self.update(group >> 1, stamp, group & 1)

    def reverse_group(self, base, length, stamp):
        words = group_words(base, length)
        result = []
        for pair, word in enumerate(words):
            self.update(word, stamp)
            even = self.trace[word][0][0]
            odd = self.trace[word][1][0]
            result.append((pair, pair == len(words) - 1, odd, even))
        return result

    def scrub(self, stamp):
        start = SCRUB_WORDS * self.scrub_block
        for word in range(start, start + SCRUB_WORDS):
            self.update(word, stamp)
        self.scrub_block = (self.scrub_block + 1) % SCRUB_BLOCKS

    def raw(self, word):
        (even, even_stamp), (odd, odd_stamp) = self.trace[word]
        return pack_trace(even, even_stamp, odd, odd_stamp)

    def read_register(self, index):
        if index == 0:
            return self.trace_inc
        if 1 <= index <= 15:
            return self.decay[index]
        if index == 16:
            return self.marker_err
        if index == 17:
            return self.word_err
        if index == 18:
            return self.fwd_count
        if index == 19:
            return self.rev_count
        if index == 20:
            return 1 | ((self.phase & 3) << 2) | ((self.step & 0xF) << 4) | ((self.scrub_block & 7) << 8)
        return None

    def write_register(self, index, data):
        if index == 0:
            self.trace_inc = data & 0xFFF
        elif 1 <= index <= 15:
            self.decay[index] = data & 0xFFF
        elif index == 16:
            self.marker_err = 0
        elif index == 17:
            self.word_err = 0
        elif index == 18:
            self.fwd_count = 0
        elif index == 19:
            self.rev_count = 0


def cluster_phases(words):
    """Split the words that one cluster sends in one step into those its input takes in the
    forward phase and in the reverse phase. Raise StepBlocked when a word out of order would
    wait in the input buffer, or a marker is missing."""
    phases = ([], [])
    phase = 0
    for word in words:
        kind = word >> 30
        if phase == 2:
            raise ValueError("word %08x follows end-of-reverse" % word)
        if kind == CLU_MALFORMED:
            phases[phase].append(word)
        elif kind == CLU_MARKER:
            if (word >> 29) & 1 != phase:
                raise StepBlocked("marker %08x waits in the input buffer" % word)
            phase += 1
        elif kind == (CLU_SPIKE if phase == 0 else CLU_POST):
            phases[phase].append(word)
        else:
            raise StepBlocked("word %08x waits in the input buffer" % word)
    if phase < 2:
        raise StepBlocked("end-of-%s never arrives" % ("forward" if phase == 0 else "reverse"))
    return phases


class StepResult:
    def __init__(self):
        # out[destination][source] lists the words of one source and destination pair in order
        self.out = [[[] for _ in range(5)] for _ in range(4)]
        self.markers = [[] for _ in range(4)]
        self.writeback = [[] for _ in range(4)]
        self.link = [[] for _ in range(4)]
        self.link_marker = False


class Router:
    def __init__(self):
        self.reset()

    def reset(self):
        self.parts = [Partition(p) for p in range(4)]
        self.inbound = {}
        self.outbound = {}
        self.ctrl = 0
        self.link_in_use = 0
        self.link_err = 0
        self.step = 0
        self.ready = True

    def link_idle(self, words):
        """Words sent on the chip link while no step runs. Return those that wait on the link.
        They are dropped only when the link is disabled and no enable waits for the next step."""
        if self.link_in_use or self.ctrl:
            return list(words)
        return []

    # AHB-Lite access at the ports

    def ahb(self, write, address, data=0, size=2):
        target = decode(address, size)
        if target is None:
            return ERROR, 0
        if target[0] != "status" and not self.ready:
            return ERROR, 0
        kind = target[0]
        if kind == "status":
            return OKAY, 1 if self.ready else 0
        if kind == "top":
            index = target[1]
            if write:
                if index == 0:
                    self.ctrl = data & 1
                elif index == 2:
                    self.link_err = 0
                return OKAY, 0
            values = [self.ctrl, self.step & 0xFFFF, self.link_err]
            return OKAY, values[index]
        if kind in ("inbound", "outbound"):
            table = self.inbound if kind == "inbound" else self.outbound
            if write:
                table[target[1]] = data
                return OKAY, 0
            return OKAY, table.get(target[1], 0)
        part = self.parts[target[1]]
        index = target[2]
        if kind in ("forward", "reverse"):
            table = part.forward if kind == "forward" else part.reverse
            if write:
                table[index] = data
                return OKAY, 0
            return OKAY, table.get(index, 0)
        if kind == "trace":
            if write:
                part.trace[index] = unpack_trace(data)
                return OKAY, 0
            return OKAY, part.raw(index)
        if write:
            part.write_register(index, data)
            return OKAY, 0
        value = part.read_register(index)
        if value is None:
            return ERROR, 0
        return OKAY, value

    # One timestep at transaction level

    def run_step(self, cluster_words, link_words=()):
        """Run one step. cluster_words[c] holds every word that cluster c sends in this step,
        in order and with both markers. link_words holds the remote chip's words of this step,
        ending with its marker when the link is in use. Returns a StepResult. Groups reaching one
        destination from several sources take their tags in source order, although the router
        leaves that order free."""
        result = StepResult()
        stamp = self.step % 16
        self.link_in_use = self.ctrl & 1
        phases = [cluster_phases(words) for words in cluster_words]
        link_words = list(link_words)
        if self.link_in_use:
            if link_marker() not in link_words:
                raise StepBlocked("the remote chip's marker never arrives")
            if link_words.index(link_marker()) != len(link_words) - 1:
                raise ValueError("link words follow the remote marker")

        for part in self.parts:
            result.markers[part.index].append(step_marker(STEP_START, self.step))

        # forward phase
        for source, (words, _) in enumerate(phases):
            for word in words:
                if word >> 30 == CLU_MALFORMED:
                    self.parts[source].word_err = min(self.parts[source].word_err + 1, 0xFFFF)
                    continue
                self.parts[source].fwd_count += 1
                mask, group, index = unpack_forward(self.parts[source].forward[word & 0x1FF])
                for dest in range(4):
                    if mask >> dest & 1:
                        result.out[dest][source].append(spike_out(source, group))
                        self.parts[dest].increment(group, stamp)
                if mask >> 4 & 1 and self.link_in_use:
                    result.link[source].append(self.outbound[index] & 0x3FFFFFFF)
        if self.link_in_use:
            for word in link_words:
                kind = word >> 30
                if kind == 0:
                    mask, group = unpack_inbound(self.inbound[word & 0xFF])
                    for dest in range(4):
                        if mask >> dest & 1:
                            result.out[dest][LINK_SOURCE].append(spike_out(LINK_SOURCE, group))
                            self.parts[dest].increment(group, stamp)
                elif kind in (1, 3):
                    self.link_err = min(self.link_err + 1, 0xFFFF)
            result.link_marker = True
        for part in self.parts:
            result.markers[part.index].append(step_marker(FORWARD_DONE, self.step))

        # reverse phase
        for source, (_, words) in enumerate(phases):
            for word in words:
                if word >> 30 == CLU_MALFORMED:
                    self.parts[source].word_err = min(self.parts[source].word_err + 1, 0xFFFF)
                    continue
                neuron = word & 0x1FF
                self.parts[source].rev_count += 1
                mask, base, length = unpack_reverse(self.parts[source].reverse[neuron])
                for dest in range(4):
                    if mask >> dest & 1:
                        part = self.parts[dest]
                        tag = part.tag
                        part.tag = (part.tag + 1) % 16
                        result.out[dest][source].append(header_out(source, neuron, base, length, tag))
                        for pair, last, odd, even in part.reverse_group(base, length, stamp):
                            result.writeback[dest].append(writeback(tag, pair, last, odd, even))
        for part in self.parts:
            result.markers[part.index].append(step_marker(REVERSE_DONE, self.step))

        # scrub phase
        for part in self.parts:
            part.scrub(stamp)

        self.step += 1
        for part in self.parts:
            part.step = self.step % 16
        return result
