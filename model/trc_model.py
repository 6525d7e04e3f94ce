import argparse
import sys
import zlib
from dataclasses import dataclass, field
from pathlib import Path

SOURCES = 16
SOURCE_CODES = 64
MAX_FLITS = 8
PORTS = 4

KIND_MESSAGE = 1
KIND_COUNT = 2
FILLER = KIND_COUNT
COUNT_LIMIT = 255
STATUS_LIMIT = 65535

RECORD_END = 0x00
RECORD_FLIT = 0x01
RECORD_MESSAGE = 0x10
RECORD_PAYLOAD = 0x11
RECORD_CRC = 0x12
RECORD_COUNTS = 0x20
RECORD_TOTALS = 0x30

MASK_128 = (1 << 128) - 1
MASK_144 = (1 << 144) - 1


# LINK FLITS

def link_header(source, message_class, start, end, sequence):
    return ((sequence & 0x3F) << 10 | int(end) << 9 | int(start) << 8 |
            (message_class & 3) << 6 | (source & 0x3F))


@dataclass(frozen=True)
class Flit:
    port: int
    header: int
    payload: int

    @property
    def source(self):
        return self.header & 0x3F

    @property
    def message_class(self):
        return (self.header >> 6) & 3

    @property
    def start(self):
        return bool(self.header >> 8 & 1)

    @property
    def end(self):
        return bool(self.header >> 9 & 1)

    @property
    def sequence(self):
        return (self.header >> 10) & 0x3F


def make_payload(port, source, message_id, index, noise):
    """Payload layout the testbench uses: the top byte is never zero, so a payload flit is never
    mistaken for a header flit at a sink."""
    return (0xA5 << 120 | (port & 3) << 118 | (source & 0x3F) << 112 |
            (message_id & 0xFFFFFFFF) << 80 | (index & 0xFF) << 72 | 0x5A << 64 |
            (noise & ((1 << 64) - 1)))


# MESSAGE RULES

@dataclass
class Message:
    port: int
    source: int
    message_class: int
    sequence: int
    payload: list = field(default_factory=list)

    def header_flit(self):
        return message_header(self.port, self.source, self.message_class, len(self.payload),
                              self.sequence)

    def flits(self):
        return [self.header_flit()] + list(self.payload)


@dataclass
class SourceState:
    open_message: Message = None
    has_base: bool = False
    expected_sequence: int = 0
    discarding: bool = False
    overflows: int = 0
    losses: int = 0


class Port:
    """One port after a core reset, applying the message rules flit by flit."""

    def __init__(self, number, sources=SOURCES):
        if sources > 36:
            raise ValueError("abandoning the oldest open message depends on timing above 36 sources")
        self.number = number
        self.sources = sources
        self.state = [SourceState() for _ in range(SOURCE_CODES)]
        self.completed = []
        self.header_errors = 0
        self.overflows = 0
        self.losses = 0

    def _loss(self, state):
        state.losses += 1
        self.losses = min(self.losses + 1, STATUS_LIMIT)

    def _overflow(self, state):
        state.overflows += 1
        self.overflows = min(self.overflows + 1, STATUS_LIMIT)

    def accept(self, flit):
        if flit.source >= self.sources:
            self.header_errors = min(self.header_errors + 1, STATUS_LIMIT)
            return
        state = self.state[flit.source]
        if flit.start:
            if state.open_message is not None:
                self._loss(state)
            if state.has_base and flit.sequence != state.expected_sequence:
                self._loss(state)
            state.expected_sequence = (flit.sequence + 1) & 0x3F
            state.has_base = True
            state.discarding = False
            state.open_message = Message(self.number, flit.source, flit.message_class,
                                         flit.sequence, [flit.payload])
        else:
            message = state.open_message
            if message is None:
                if not state.discarding:
                    self._loss(state)
                    state.discarding = True
                return
            if len(message.payload) == MAX_FLITS - 1 and not flit.end:
                self._overflow(state)
                state.open_message = None
                state.discarding = True
                return
            message.payload.append(flit.payload)
        if flit.end:
            self.completed.append(state.open_message)
            state.open_message = None

    def counts(self):
        return {source: (state.overflows, state.losses)
                for source, state in enumerate(self.state)
                if state.overflows or state.losses}


@dataclass
class Expectation:
    messages: dict           # port -> messages in completion order
    counts: dict             # (port, source) -> (overflows, losses)
    totals: dict             # port -> (header errors, overflows, losses)

    def streams(self):
        """Messages per (port, source, class), in the order in which they must leave."""
        result = {}
        for port, messages in self.messages.items():
            for message in messages:
                result.setdefault((port, message.source, message.message_class), []).append(message)
        return result


def run(flits, sources=SOURCES):
    """Expected egress content for flits sent after a core reset, in link order per port."""
    ports = [Port(number, sources) for number in range(PORTS)]
    for flit in flits:
        ports[flit.port].accept(flit)
    counts = {}
    for port in ports:
        for source, value in port.counts().items():
            counts[(port.number, source)] = value
    return Expectation(messages={port.number: port.completed for port in ports},
                       counts=counts,
                       totals={port.number: (port.header_errors, port.overflows, port.losses)
                               for port in ports})


# EGRESS FORMATS

def message_header(port, source, message_class, flits, sequence):
    return (KIND_MESSAGE | (port & 3) << 4 | (source & 0x3F) << 6 | (message_class & 3) << 12 |
            ((flits - 1) & 7) << 14 | (sequence & 0x3F) << 17)


def count_report(port, source, overflows, losses):
    return (KIND_COUNT | (port & 3) << 4 | (source & 0x3F) << 6 |
            min(overflows, COUNT_LIMIT) << 23 | min(losses, COUNT_LIMIT) << 31)


def bursts(stream):
    """Memory bursts of four flits, the last one completed with filler flits."""
    padded = list(stream) + [FILLER] * (-len(stream) % 4)
    return [padded[index:index + 4] for index in range(0, len(padded), 4)]


def flit_bytes(flits):
    return b"".join(flit.to_bytes(16, "little") for flit in flits)


def frame_crc(flits):
    return zlib.crc32(flit_bytes(flits))


def frame(flits):
    """Trace frame of 64-bit words for one message or count report."""
    words = [0xA55A << 48 | len(flits) << 32]
    for flit in flits:
        words += [flit & ((1 << 64) - 1), flit >> 64]
    words.append(0x5AA5 << 48 | frame_crc(flits))
    return words


def parse_frame(words):
    if words[0] >> 48 != 0xA55A or words[-1] >> 48 != 0x5AA5:
        raise ValueError("frame delimiters")
    count = (words[0] >> 32) & 0xF
    if len(words) != 2 * count + 2:
        raise ValueError("frame length")
    flits = [words[1 + 2 * i] | words[2 + 2 * i] << 64 for i in range(count)]
    if words[-1] & 0xFFFFFFFF != frame_crc(flits):
        raise ValueError("frame CRC")
    return flits


# CASE FILES

def record(kind, port=0, source=0, value=0):
    """One 192-bit line: kind, port, source, then a 144-bit value (link header and payload, or a
    flit)."""
    return f"{kind:02x}{port & 3:02x}{source & 0x3F:02x}{0:06x}{value & MASK_144:036x}"


def stimulus_lines(flits):
    return [record(RECORD_FLIT, flit.port, value=flit.header << 128 | flit.payload)
            for flit in flits] + [record(RECORD_END)]


def expectation_lines(expectation):
    lines = []
    for port in range(PORTS):
        for message in expectation.messages[port]:
            lines.append(record(RECORD_MESSAGE, port, message.source, message.header_flit()))
            lines += [record(RECORD_PAYLOAD, port, message.source, flit)
                      for flit in message.payload]
            lines.append(record(RECORD_CRC, port, message.source, frame_crc(message.flits())))
    for (port, source), (overflows, losses) in sorted(expectation.counts.items()):
        lines.append(record(RECORD_COUNTS, port, source, overflows << 16 | losses))
    for port in range(PORTS):
        header_errors, overflows, losses = expectation.totals[port]
        lines.append(record(RECORD_TOTALS, port,
                            value=header_errors << 32 | overflows << 16 | losses))
    lines.append(record(RECORD_END))
    return lines


def read_records(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_stimulus(path):
    flits = []
    for value in read_records(path):
        kind = value >> 184
        if kind == RECORD_END:
            break
        if kind != RECORD_FLIT:
            raise ValueError(f"{path}: record kind {kind:#x} in a stimulus file")
        flits.append(Flit((value >> 176) & 3, (value >> 128) & 0xFFFF, value & MASK_128))
    return flits


# SELF-TEST

def check(condition, text, failures):
    if not condition:
        failures.append(text)


def self_test(case_folder):
    failures = []

    # CRC of IEEE 802.3 and the frame layout
    check(zlib.crc32(b"123456789") == 0xCBF43926, "CRC check value", failures)
    words = frame([message_header(1, 2, 3, 1, 4), make_payload(1, 2, 7, 0, 9)])
    check(words[0] == 0xA55A << 48 | 2 << 32, "frame start word", failures)
    check(parse_frame(words)[0] == message_header(1, 2, 3, 1, 4), "frame round trip", failures)
    check(bursts([1, 2]) == [[1, 2, FILLER, FILLER]], "burst padding", failures)
    check(count_report(2, 5, 3, 300) == 2 | 2 << 4 | 5 << 6 | 3 << 23 | 255 << 31,
          "count report layout", failures)

    # message rules on small cases with known answers
    def port_after(flits):
        port = Port(0)
        for header in flits:
            port.accept(Flit(0, header, make_payload(0, header & 0x3F, 1, 0, 0)))
        return port

    port = port_after([link_header(3, 1, 1, 0, 5)] + [link_header(3, 1, 0, 0, 5)] * 6 +
                      [link_header(3, 1, 0, 1, 5)])
    check(len(port.completed) == 1 and len(port.completed[0].payload) == 8, "eight flits complete",
          failures)
    port = port_after([link_header(3, 1, 1, 0, 5)] + [link_header(3, 1, 0, 0, 5)] * 7 +
                      [link_header(3, 1, 0, 0, 5), link_header(3, 1, 1, 1, 6)])
    check(port.counts() == {3: (1, 0)} and len(port.completed) == 1, "overlong message", failures)
    port = port_after([link_header(4, 0, 0, 1, 0), link_header(4, 0, 0, 1, 0),
                       link_header(4, 0, 1, 1, 9), link_header(4, 0, 1, 1, 11)])
    check(port.counts() == {4: (0, 2)} and len(port.completed) == 2, "orphans and gap", failures)
    port = port_after([link_header(5, 0, 1, 0, 63), link_header(5, 0, 1, 1, 0),
                       link_header(5, 0, 1, 1, 1)])
    check(port.counts() == {5: (0, 1)} and len(port.completed) == 2, "start over open, wrap",
          failures)
    port = port_after([link_header(40, 0, 1, 1, 0)])
    check(port.header_errors == 1 and not port.completed, "header error", failures)
    port = port_after([link_header(SOURCES, 0, 1, 1, 0), link_header(SOURCES - 1, 0, 1, 1, 0)])
    check(port.header_errors == 1 and len(port.completed) == 1, "edge of the source range",
          failures)

    # committed cases against a fresh run of the model
    cases = sorted(Path(case_folder).glob("*.stim.hex"))
    check(len(cases) != 0, f"no cases in {case_folder}", failures)
    for stimulus in cases:
        name = stimulus.name[:-len(".stim.hex")]
        expected = stimulus.with_name(name + ".expect.hex")
        flits = read_stimulus(stimulus)
        lines = [int(line, 16) for line in expectation_lines(run(flits))]
        check(expected.exists() and read_records(expected) == lines,
              f"case {name} differs from the model", failures)
        kinds = [value >> 184 for value in lines]
        check(kinds.count(RECORD_MESSAGE) != 0, f"case {name} completes no message", failures)

    for text in failures:
        print(f"FAIL {text}")
    print(f"model self-test: {len(cases)} cases, {len(failures)} failures")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Rhodolite-TRC reference model")
    parser.add_argument("--self-test", metavar="CASES", help="check the model and its cases")
    parser.add_argument("--stimulus", help="print the expectation of a stimulus file")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test(arguments.self_test) else 1
    if arguments.stimulus:
        expectation = run(read_stimulus(arguments.stimulus))
        for key, messages in sorted(expectation.streams().items()):
            print(f"port {key[0]} source {key[1]} class {key[2]}: "
                  + " ".join(f"{message.sequence}/{len(message.payload)}" for message in messages))
        for (port, source), value in sorted(expectation.counts.items()):
            print(f"port {port} source {source}: {value[0]} overflows, {value[1]} losses")
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
