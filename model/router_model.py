#!/usr/bin/env python3
# Router reference model

import argparse
import json
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import codes  # noqa: E402

SLOTS = 256
LINKS = 4
PORTS = 5
LOCAL = codes.LOCAL_PORT
BUFFER_ENTRIES = 128
EJECT_ENTRIES = 64

LOOKAHEAD = 3
RX_PIN_TO_READ = 4
WRITE_DELAY = 2
XBAR_DELAY = 3
TX_PIN_DELAY = 5
EJECT_ARRIVAL_DELAY = 3
EJECT_PRESENT_DELAY = 4
RUNNING_TAIL = 8
EDGE_TO_FIRST_READ = 1
STATUS_DELAY = 2
DEFAULT_FIFO_DEPTH = 6
RESET_RELEASE = 2
COMMAND_DELAY = 4
PARSER_BUSY_GOOD = 5
PARSER_BUSY_DROPPED = 1
DEFAULT_DRAIN_FRAMES = 1

FLAG_WIDTHS = {
    "err_crc": LINKS,
    "err_align": LINKS,
    "err_ecc": PORTS,
    "ecc_fixed": PORTS,
    "err_table": PORTS,
    "err_collision": 1,
    "err_overflow": 1,
    "err_config": 1,
}


class Word:
    """One link word or crossbar flit with its valid bit."""

    __slots__ = ("valid", "frame", "flit", "crc")

    def __init__(self, valid=0, frame=0, flit=0, crc=None):
        self.valid = valid
        self.frame = frame
        self.flit = flit
        self.crc = crc

    @classmethod
    def from_link(cls, valid, frame, word):
        flit, crc = codes.split_link_word(word)
        return cls(valid, frame, flit, crc)

    def link_word(self):
        return codes.link_word(self.flit, self.crc)

    def __repr__(self):
        return "Word(valid=%d, frame=%d, flit=0x%x)" % (self.valid, self.frame, self.flit)


IDLE = Word()


class StatusFlags:
    def __init__(self):
        self.sticky = {name: 0 for name in FLAG_WIDTHS}
        self.pending = {}
        self.events = []

    def raise_event(self, cycle, name, index=0):
        self.events.append((cycle, name, index))
        self.pending.setdefault(cycle + STATUS_DELAY, []).append((name, index))

    def clock(self, cycle, clear):
        # Make visible the events that reach the pins in the next cycle
        if clear:
            self.sticky = {name: 0 for name in FLAG_WIDTHS}
        for name, index in self.pending.pop(cycle + 1, []):
            self.sticky[name] |= 1 << index

    def count(self, name, index=None):
        return sum(1 for event in self.events
                   if event[1] == name and (index is None or event[2] == index))


class SlotCounter:
    """Slot counter, start and stop of the schedule."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.run_sample = None
        self.run_previous = None
        self.armed = False
        self.first_cycle = None
        self.last_frame = None
        self.stop_cycle = None

    def end_cycle(self):
        if self.first_cycle is None or self.last_frame is None:
            return None
        return self.first_cycle + SLOTS * self.last_frame + SLOTS - 1

    def started(self):
        return self.first_cycle is not None

    def stopped(self, cycle):
        end = self.end_cycle()
        if not self.started():
            return True
        return end is not None and cycle >= end + RUNNING_TAIL

    def slot_at(self, cycle):
        if not self.started() or cycle < self.first_cycle:
            return None
        end = self.end_cycle()
        if end is not None and cycle > end:
            return None
        return (cycle - self.first_cycle) % SLOTS

    def frame_at(self, cycle):
        if not self.started() or cycle < self.first_cycle:
            return 0
        return (cycle - self.first_cycle) // SLOTS

    def busy(self, cycle):
        """True from the first table read to the last cycle before stat_running falls."""
        if not self.started() or cycle < self.first_cycle - LOOKAHEAD:
            return False
        end = self.end_cycle()
        return end is None or cycle < end + RUNNING_TAIL

    def running(self, cycle):
        return self.started() and not self.stopped(cycle) and cycle >= self.first_cycle

    def draining(self, cycle):
        return self.started() and self.stop_cycle is not None and not self.stopped(cycle)


class SlotTable:
    def __init__(self):
        self.entries = [0] * SLOTS
        self.faults = {}

    def read(self, address):
        return self.entries[address] ^ self.faults.get(address, 0)


class FlitBuffer:
    """128 entries of five SEC-DED words and the written-entry vector."""

    def __init__(self, entries=BUFFER_ENTRIES):
        self.memory = [[0] * codes.WORD_COUNT for _ in range(entries)]
        self.written = [False] * entries
        self.faults = {}

    def clear_written(self):
        self.written = [False] * len(self.written)

    def write(self, address, flit):
        if flit is None:
            self.written[address] = False
            return
        self.memory[address] = codes.encode_entry(flit)
        self.written[address] = True

    def read(self, address):
        words = [code ^ self.faults.get((word, address), 0)
                 for word, code in enumerate(self.memory[address])]
        return codes.decode_entry(words)


class LinkReceive:
    """Receive side of one link seen from the core clock."""

    def __init__(self, fifo_depth):
        self.fifo_depth = fifo_depth
        self.offset = 0
        self.pins = {}
        self.clear()

    def clear(self):
        self.frame_seen = None
        self.latency = None
        self.aligned_from = None
        self.failed = False

    def sample(self, cycle, word):
        self.pins[cycle] = word
        self.pins.pop(cycle - SLOTS - 16, None)

    def track(self, cycle, counter, flags, link):
        word = self.pins.get(cycle)
        if word is not None and word.frame and self.frame_seen is None and counter.started():
            self.frame_seen = cycle

        # Align at the cycle before local slot offset
        if self.frame_seen is None or self.aligned_from is not None or self.failed:
            return
        if counter.slot_at(cycle + 1) != self.offset:
            return
        if cycle < self.frame_seen + 3 + self.fifo_depth:
            return
        latency = cycle + 1 - (self.frame_seen + SLOTS)

        # Without delays a read one cycle outside the safe window still finds its lap and passes
        if not RX_PIN_TO_READ - 1 <= latency <= self.fifo_depth + 2:
            flags.raise_event(cycle, "err_align", link)
            self.failed = True
            return
        self.latency = latency
        self.aligned_from = cycle + 1

    def read(self, cycle, slot, flags, link):
        if self.aligned_from is None or cycle < self.aligned_from:
            return IDLE
        word = self.pins.get(cycle - self.latency, IDLE)
        if bool(word.frame) != (slot == self.offset):
            flags.raise_event(cycle, "err_align", link)
            self.aligned_from = None
            self.failed = True
            return IDLE
        return word


class EjectionBuffer:
    def __init__(self):
        self.entries = deque()
        self.faults = {}
        self.write_address = 0
        self.presented = None

    def full(self, taking):
        return len(self.entries) - int(taking) >= EJECT_ENTRIES

    def write(self, cycle, flit):
        self.entries.append((self.write_address, codes.encode_entry(flit), cycle))
        self.write_address = (self.write_address + 1) % EJECT_ENTRIES

    def head(self, cycle, flags):
        """Return (payload, poison) of the entry on ej_data, or None."""
        if not self.entries:
            return None
        address, words, written = self.entries[0]
        if cycle < written + EJECT_PRESENT_DELAY:
            return None
        if self.presented is None:
            words = [code ^ self.faults.get((word, address), 0) for word, code in enumerate(words)]
            flit, corrected, uncorrectable = codes.decode_entry(words)
            if corrected:
                flags.raise_event(cycle, "ecc_fixed", LOCAL)
            if uncorrectable:
                flags.raise_event(cycle, "err_ecc", LOCAL)
            poison = codes.flit_poison(flit) | int(uncorrectable)
            self.presented = (codes.flit_payload(flit), poison)
        return self.presented

    def pop(self):
        self.entries.popleft()
        self.presented = None


class ConfigParser:
    def __init__(self):
        self.busy_until = -1
        self.in_flight_until = -1

    def ready(self, cycle):
        return cycle > self.busy_until

    def in_flight(self, cycle):
        return cycle <= self.in_flight_until

    def accept(self, cycle, payload, flags):
        """Return the writes as (cycle applied, command)."""
        if codes.parse_config_payload(payload) is None:
            flags.raise_event(cycle + 1, "err_config")
            self.busy_until = cycle + PARSER_BUSY_DROPPED
            self.in_flight_until = self.busy_until
            return []

        # Spend one cycle on each of the four commands, valid or not
        writes = []
        for index in range(4):
            command = codes.split_command(codes.field(payload, 223 - 48 * index, 176 - 48 * index))
            if command["valid"]:
                writes.append((cycle + COMMAND_DELAY + index, command))
        self.busy_until = cycle + PARSER_BUSY_GOOD
        self.in_flight_until = max([self.busy_until] + [applied for applied, _ in writes])
        return writes


class Outputs:
    def __init__(self):
        self.tx = [IDLE] * LINKS
        self.inj_ready = 0
        self.inj_slot = 0
        self.ej_valid = 0
        self.ej_data = 0
        self.ej_poison = 0
        self.stat_running = 0
        self.flags = {name: 0 for name in FLAG_WIDTHS}


class Router:
    def __init__(self, fifo_depth=DEFAULT_FIFO_DEPTH, revision="base"):
        if revision not in codes.REVISIONS:
            raise ValueError("unknown revision %r" % revision)
        self.fifo_depth = fifo_depth
        self.revision = revision
        self.tables = [SlotTable() for _ in range(PORTS)]
        self.buffers = [FlitBuffer() for _ in range(PORTS)]
        self.links = [LinkReceive(fifo_depth) for _ in range(LINKS)]
        self.cycle = 0
        self.reset_pins = deque([0] * RESET_RELEASE, maxlen=RESET_RELEASE)
        self.reset()

    def reset(self):
        """Core reset: everything but the macro contents."""
        self.counter = SlotCounter()
        self.flags = StatusFlags()
        self.parser = ConfigParser()
        self.ejection = EjectionBuffer()
        self.drain_frames = DEFAULT_DRAIN_FRAMES
        self.released = self.cycle + 1
        self.actions = {}
        self.buffer_writes = {}
        self.tx_pins = {}
        self.ejection_writes = {}
        self.config_writes = {}
        for buffer in self.buffers:
            buffer.clear_written()
        for link in self.links:
            link.offset = 0
            link.clear()

    # Backdoor table load, equal to a configuration load while stopped
    def load_table(self, port, entries):
        for slot, entry in entries.items():
            self.tables[port].entries[slot] = entry

    # Schedule state seen at the pins
    def stat_running(self, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        return int(self.counter.running(cycle))

    def c0(self):
        return self.counter.first_cycle

    def slot_cycle(self, frame, slot):
        return self.counter.first_cycle + SLOTS * frame + slot

    def _update_counter(self, cycle):
        counter = self.counter
        sample = counter.run_sample
        if sample is None:
            return
        if sample == 0:
            counter.armed = True

        # Stop at a falling edge, completing the frame whose table read is under way
        if counter.started() and counter.stop_cycle is None and sample == 0:
            counter.stop_cycle = cycle
            counter.last_frame = counter.frame_at(cycle + LOOKAHEAD) + self.drain_frames
            return

        # Start in any stopped cycle once stat_run has been low and is high again
        if not counter.stopped(cycle):
            return
        if counter.armed and sample == 1 and not self.parser.in_flight(cycle):
            self._start(cycle)

    def _start(self, cycle):
        counter = self.counter
        counter.armed = False
        counter.first_cycle = cycle + EDGE_TO_FIRST_READ + LOOKAHEAD
        counter.last_frame = None
        counter.stop_cycle = None
        self.actions = {}
        for buffer in self.buffers:
            buffer.clear_written()
        for link in self.links:
            link.clear()

    def _injection_ready(self, cycle):
        counter = self.counter
        if counter.stopped(cycle):
            # The local copies of the schedule state hold the parser closed for a cycle after
            # reset, after the counter's last busy cycle and after stat_run was last high
            if cycle < self.released + 1 or counter.busy(cycle - 1):
                return 0
            if counter.run_sample or (counter.run_previous and cycle >= self.released + 2):
                return 0
            return int(self.parser.ready(cycle))
        if counter.draining(cycle) or counter.slot_at(cycle) is None:
            return 0
        action = self.actions.get(cycle, [None] * PORTS)[LOCAL]
        return int(action is not None and action.receive)

    def _outputs(self, cycle):
        outputs = Outputs()
        outputs.tx = self.tx_pins.pop(cycle, [IDLE] * LINKS)
        outputs.inj_ready = self._injection_ready(cycle)
        outputs.inj_slot = 0
        if self.counter.started() and self.counter.slot_at(cycle + 2) is not None:
            outputs.inj_slot = (cycle + 2 - self.counter.first_cycle) % SLOTS
        head = self.ejection.head(cycle, self.flags)
        if head is not None:
            outputs.ej_valid = 1
            outputs.ej_data, outputs.ej_poison = head
        outputs.stat_running = self.stat_running(cycle)
        outputs.flags = dict(self.flags.sticky)
        return outputs

    def _read_tables(self, cycle):
        target = cycle + LOOKAHEAD
        if self.counter.slot_at(target) is None:
            return
        slot = self.counter.slot_at(target)
        actions = [codes.TableAction(table.read(slot), self.revision) for table in self.tables]
        for port, action in enumerate(actions):
            if action.error:
                self.flags.raise_event(target - 1, "err_table", port)
        self.actions[target] = actions

    def _apply_slot(self, cycle, slot, inj_valid, inj_data, outputs):
        actions = self.actions.pop(cycle)

        # Capture the receive words
        received = []
        for link in range(LINKS):
            received.append(self.links[link].read(cycle, slot, self.flags, link))
        if outputs.inj_ready and inj_valid:
            header = codes.make_header(injection_slot=slot)
            received.append(Word(1, 0, codes.make_flit(header, inj_data)))
        else:
            received.append(IDLE)

        # Check the CRC of every valid link word, poisoning the flit that the check register holds
        checked = []
        for port, word in enumerate(received):
            flit = None
            if word.valid:
                flit = word.flit
                if port < LINKS and codes.flit_crc(flit) != word.crc:
                    flit = codes.set_poison(flit)
                    self.flags.raise_event(cycle + 1, "err_crc", port)
            checked.append(flit)

        # Queue the buffer writes
        for port, action in enumerate(actions):
            if action.receive:
                self.buffer_writes.setdefault(cycle + WRITE_DELAY, []).append(
                    (port, action.rx_addr, checked[port]))

        # Read the buffers for the transmit actions, or take the checked word on a bypass
        crossbar_inputs = [None] * PORTS
        for port, action in enumerate(actions):
            if not action.transmit:
                continue
            if action.bypassed:
                word = IDLE if checked[port] is None else Word(1, 0, checked[port])
                crossbar_inputs[port] = (action.tx_port, word, False)
                continue
            buffer = self.buffers[port]
            if not buffer.written[action.tx_addr]:
                crossbar_inputs[port] = (action.tx_port, IDLE, False)
                continue
            flit, corrected, uncorrectable = buffer.read(action.tx_addr)
            if corrected:
                self.flags.raise_event(cycle + 1, "ecc_fixed", port)
            if uncorrectable:
                self.flags.raise_event(cycle + 1, "err_ecc", port)
            crossbar_inputs[port] = (action.tx_port, Word(1, 0, flit), uncorrectable)

        # Select the lowest input for each output
        crossbar_outputs = [IDLE] * PORTS
        for output in range(PORTS):
            requests = [port for port in range(PORTS)
                        if crossbar_inputs[port] is not None and crossbar_inputs[port][0] == output]
            if not requests:
                continue
            if len(requests) > 1:
                self.flags.raise_event(cycle + XBAR_DELAY, "err_collision")
            _, word, uncorrectable = crossbar_inputs[requests[0]]
            if word.valid and uncorrectable:
                word = Word(1, 0, codes.set_poison(word.flit))
            crossbar_outputs[output] = word

        # Transmit with a fresh CRC and the frame bit on slot 0
        pins = []
        for link in range(LINKS):
            word = crossbar_outputs[link]
            frame = int(slot == 0)
            if word.valid:
                pins.append(Word(1, frame, word.flit, codes.flit_crc(word.flit)))
            else:
                pins.append(Word(0, frame, 0, 0))
        self.tx_pins[cycle + TX_PIN_DELAY] = pins

        if crossbar_outputs[LOCAL].valid:
            self.ejection_writes.setdefault(cycle + EJECT_ARRIVAL_DELAY, []).append(
                crossbar_outputs[LOCAL].flit)

    def _apply_config(self, command):
        target = command["target"]
        kind = command["kind"]
        address = command["address"]
        data = command["data"]
        if kind == codes.COMMAND_TABLE and target < PORTS:
            self.tables[target].entries[address] = data
        elif kind == codes.COMMAND_REGISTER and target < LINKS and address == 0:
            self.links[target].offset = data & 0xFF
        elif kind == codes.COMMAND_REGISTER and target == codes.TOP_TARGET and address == 0:
            self.drain_frames = data & 0xFF

    def step(self, stat_run=0, rx=None, inj_valid=0, inj_data=0, ej_ready=0,
             stat_clear=0, core_rst_n=1):
        """Advance one core cycle. rx holds (valid, frame, word) per link or None."""
        cycle = self.cycle

        # Hold the internal reset until the pin has been high for two edges
        in_reset = not (core_rst_n and all(self.reset_pins))
        self.reset_pins.append(core_rst_n)
        if in_reset:
            self.reset()
            self.cycle += 1
            outputs = Outputs()
            outputs.inj_slot = 0
            return outputs

        self._update_counter(cycle)
        outputs = self._outputs(cycle)

        # Sample the link pins
        for link in range(LINKS):
            value = rx[link] if rx is not None else None
            word = IDLE if value is None else Word.from_link(*value)
            self.links[link].sample(cycle, word)
            self.links[link].track(cycle, self.counter, self.flags, link)

        self._read_tables(cycle)

        slot = self.counter.slot_at(cycle)
        if slot is not None:
            self._apply_slot(cycle, slot, inj_valid, inj_data, outputs)
        else:
            self.actions.pop(cycle, None)

        # Take a configuration flit while stopped
        if self.counter.stopped(cycle) and outputs.inj_ready and inj_valid:
            for applied, command in self.parser.accept(cycle, inj_data, self.flags):
                self.config_writes.setdefault(applied, []).append(command)

        # Write the ejection buffer, dropping when full unless a flit leaves in this cycle
        taking = bool(outputs.ej_valid and ej_ready)
        for flit in self.ejection_writes.pop(cycle, []):
            if self.ejection.full(taking):
                self.flags.raise_event(cycle, "err_overflow")
            else:
                self.ejection.write(cycle, flit)
        if outputs.ej_valid and ej_ready:
            self.ejection.pop()

        # Write the flit buffers at the end of the cycle
        for port, address, flit in self.buffer_writes.pop(cycle, []):
            self.buffers[port].write(address, flit)
        for command in self.config_writes.pop(cycle, []):
            self._apply_config(command)

        self.flags.clock(cycle, stat_clear)
        self.counter.run_previous = self.counter.run_sample
        self.counter.run_sample = stat_run
        self.cycle += 1
        return outputs


class Bench:
    """Drives the router pins from a list of stimuli and records its outputs."""

    def __init__(self, router=None, fifo_depth=DEFAULT_FIFO_DEPTH, revision="base"):
        self.router = router if router is not None else Router(fifo_depth, revision)
        self.rx = [dict() for _ in range(LINKS)]
        self.injections = deque()
        self.run_level = 0
        self.run_changes = {}
        self.ej_ready_low = set()
        self.ej_ready_default = 1
        self.clear_cycles = set()
        self.reset_cycles = set()
        self.tx_log = [[] for _ in range(LINKS)]
        self.ejected = []
        self.accepted = []
        self.outputs = {}
        self.running_fell = None

    def drive_rx(self, link, cycle, flit, frame=0, valid=1, crc=None):
        word = codes.link_word(flit, crc) if valid else 0
        previous = self.rx[link].get(cycle)
        if previous is not None:
            frame |= previous[1]
            if not valid:
                valid, word = previous[0], previous[2]
        self.rx[link][cycle] = (valid, frame, word)

    def inject(self, cycle, payload):
        self.injections.append((cycle, payload))

    def set_run(self, cycle, level):
        self.run_changes[cycle] = level

    def run(self, cycles):
        router = self.router
        for _ in range(cycles):
            cycle = router.cycle
            self.run_level = self.run_changes.get(cycle, self.run_level)
            rx = [self.rx[link].get(cycle) for link in range(LINKS)]
            inj_valid = 0
            inj_data = 0
            if self.injections and self.injections[0][0] <= cycle:
                inj_valid = 1
                inj_data = self.injections[0][1]
            ej_ready = 0 if cycle in self.ej_ready_low else self.ej_ready_default
            outputs = router.step(stat_run=self.run_level, rx=rx, inj_valid=inj_valid,
                                  inj_data=inj_data, ej_ready=ej_ready,
                                  stat_clear=int(cycle in self.clear_cycles),
                                  core_rst_n=int(cycle not in self.reset_cycles))
            self.outputs[cycle] = outputs
            for link in range(LINKS):
                word = outputs.tx[link]
                if word.valid or word.frame:
                    self.tx_log[link].append((cycle, word))
            if inj_valid and outputs.inj_ready:
                self.accepted.append((cycle, inj_data))
                self.injections.popleft()
            if outputs.ej_valid and ej_ready:
                self.ejected.append((cycle, outputs.ej_data, outputs.ej_poison))
            previous = self.outputs.get(cycle - 1)
            if previous is not None and previous.stat_running and not outputs.stat_running:
                self.running_fell = cycle

    def run_until(self, condition, limit=100000):
        for _ in range(limit):
            if condition():
                return
            self.run(1)
        raise RuntimeError("condition not reached within %d cycles" % limit)

    def configure(self, commands):
        """Load commands through the parser while stopped and wait for the writes."""
        for payload in codes.config_packets_for_writes(commands):
            self.inject(self.router.cycle, payload)
        self.run_until(lambda: not self.injections)
        self.run_until(lambda: not self.router.parser.in_flight(self.router.cycle))

    def start(self):
        """Raise stat_run and return c(0)."""
        self.set_run(self.router.cycle, 1)
        self.run_until(lambda: self.router.c0() is not None)
        return self.router.c0()

    def stop_at(self, cycle):
        self.set_run(cycle, 0)

    def neighbour_frames(self, link, first_frame, last_frame):
        """Drive the frame bit that a started neighbour sends on its slot 0."""
        for frame in range(first_frame, last_frame + 1):
            self.drive_rx(link, self.rx_pin_cycle(link, frame, 0), 0, frame=1, valid=0)

    def rx_pin_cycle(self, link, frame, sender_slot):
        return self.router.slot_cycle(frame, sender_slot + self.router.links[link].offset) - RX_PIN_TO_READ


# Schedules given as JSON
def table_commands(schedule):
    entries = {}
    for port_name, actions in schedule.get("tables", {}).items():
        port = int(port_name)
        for action in actions:
            fields = entries.setdefault((port, action["slot"]), {})
            if "rx_addr" in action:
                fields.update(rx_we=1, rx_addr=action["rx_addr"])
            if "tx_addr" in action:
                fields.update(tx_re=1, tx_addr=action["tx_addr"], tx_port=action["tx_port"])
            if action.get("bypass"):
                fields.update(tx_re=1, bypass=1, tx_addr=action.get("tx_addr", 0), tx_port=action["tx_port"])
    commands = []
    for (port, slot), fields in sorted(entries.items()):
        entry = codes.make_table_entry(**fields)
        commands.append(codes.make_command(port, codes.COMMAND_TABLE, slot, entry))
    for link, offset in enumerate(schedule.get("offsets", [])):
        commands.append(codes.make_command(link, codes.COMMAND_REGISTER, 0, offset))
    if "drain_frames" in schedule:
        commands.append(codes.make_command(codes.TOP_TARGET, codes.COMMAND_REGISTER, 0,
                                           schedule["drain_frames"]))
    return commands


def parse_number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def run_schedule(schedule, fifo_depth=DEFAULT_FIFO_DEPTH, revision="base"):
    """Run a schedule from reset and return the bench with its records."""
    bench = Bench(fifo_depth=fifo_depth, revision=revision)
    bench.reset_cycles.update(range(4))
    bench.run(8)
    bench.configure(table_commands(schedule))
    c0 = bench.start()
    router = bench.router

    stop_frame = schedule["stop_frame"]
    stop_slot = schedule.get("stop_slot", 0)
    drain = schedule.get("drain_frames", DEFAULT_DRAIN_FRAMES)
    last_frame = stop_frame + drain
    bench.stop_at(c0 + SLOTS * stop_frame + stop_slot - 1)

    # Neighbours run the same frames
    for link in range(LINKS):
        if schedule.get("offsets") and link < len(schedule["offsets"]):
            bench.neighbour_frames(link, 0, last_frame)

    for item in schedule.get("link_flits", []):
        link = item["link"]
        header = codes.make_header(item.get("poison", 0), item.get("kind", 0),
                                   item.get("injection_slot", 0))
        flit = codes.make_flit(header, parse_number(item["payload"]))
        crc = codes.flit_crc(flit) ^ (1 if item.get("bad_crc") else 0)
        cycle = bench.rx_pin_cycle(link, item["frame"], item["slot"])
        bench.drive_rx(link, cycle, flit, frame=int(item["slot"] == 0), crc=crc)

    for item in schedule.get("injections", []):
        cycle = router.slot_cycle(item["frame"], item["slot"]) + item.get("delay", 0)
        bench.inject(cycle, parse_number(item["payload"]))

    end = router.slot_cycle(last_frame, SLOTS - 1)
    bench.run(end + RUNNING_TAIL + 16 - router.cycle)
    return bench


# Record layout of the expected-stream file
RECORD_RX = 0
RECORD_INJECT = 1
RECORD_TX = 2
RECORD_EJECT = 3
RECORD_STOP = 4
RECORD_RUNNING_LOW = 5


def record(kind, port, cycle, flags, word):
    value = (kind << 332) | (port << 328) | ((cycle & 0xFFFFFFFF) << 296)
    value |= (flags & 0xFF) << 288 | (word & codes.mask(288))
    return "%084x" % value


def expected_stream(bench):
    router = bench.router
    c0 = router.c0()
    lines = []
    for link in range(LINKS):
        for cycle in sorted(bench.rx[link]):
            valid, frame, word = bench.rx[link][cycle]
            lines.append((cycle, RECORD_RX, record(RECORD_RX, link, cycle - c0, valid | frame << 1, word)))
    for cycle, payload in bench.accepted:
        if cycle >= c0:
            lines.append((cycle, RECORD_INJECT, record(RECORD_INJECT, LOCAL, cycle - c0, 1, payload)))
    for link in range(LINKS):
        for cycle, word in bench.tx_log[link]:
            lines.append((cycle, RECORD_TX, record(RECORD_TX, link, cycle - c0, word.valid | word.frame << 1,
                                                   word.link_word() if word.valid else 0)))
    for cycle, payload, poison in bench.ejected:
        lines.append((cycle, RECORD_EJECT, record(RECORD_EJECT, LOCAL, cycle - c0, 1 | poison << 2, payload)))
    stop = min(cycle for cycle, level in bench.run_changes.items() if level == 0)
    lines.append((stop, RECORD_STOP, record(RECORD_STOP, 0, stop - c0, 0, 0)))
    lines.append((bench.running_fell, RECORD_RUNNING_LOW,
                  record(RECORD_RUNNING_LOW, 0, bench.running_fell - c0, 0, 0)))
    lines.sort()
    return [line for _, _, line in lines]


STREAM_HEADER = """\
// Generated by python3 model/router_model.py stream {source}; do not edit.
// One record per line, 336 bits: [335:332] kind, [331:328] port, [327:296] cycle
// relative to c(0) (two's complement; c(0) is the first cycle with stat_running high),
// [295:288] flags (bit 0 valid, bit 1 frame, bit 2 poison), [287:0] link word or payload.
// Kinds: 0 receive pins to drive, 1 injection accepted (inj_valid may be held from
// earlier), 2 transmit pins expected, 3 ejection expected (in order, ej_ready held
// high), 4 stat_run low from this cycle, 5 stat_running low from this cycle.
// Transmit cycles without a record must be idle with frame 0. {count} records.
"""


def hop_latency(fifo_depth=DEFAULT_FIFO_DEPTH, offset=12, slot=20, bypass=False):
    """Return (rx pin cycle, tx pin cycle) of a flit read at the earliest slot, or bypassed."""
    if bypass:
        table = [{"slot": slot + offset, "bypass": 1, "tx_port": 1}]
    else:
        table = [{"slot": slot + offset, "rx_addr": 1},
                 {"slot": slot + offset + 3, "tx_addr": 1, "tx_port": 1}]
    schedule = {
        "offsets": [offset] * LINKS,
        "drain_frames": 0,
        "stop_frame": 2,
        "tables": {"0": table},
    }
    schedule["link_flits"] = [{"link": 0, "frame": 1, "slot": slot, "payload": "0x1234"}]
    bench = run_schedule(schedule, fifo_depth, "final" if bypass else "base")
    rx_cycle = bench.rx_pin_cycle(0, 1, slot)
    tx_cycles = [cycle for cycle, word in bench.tx_log[1] if word.valid]
    if len(tx_cycles) != 1:
        raise RuntimeError("expected one flit on link 1, saw %d" % len(tx_cycles))
    return rx_cycle, tx_cycles[0]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Router reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    latency = commands.add_parser("latency", help="print the hop latency at the earliest slot")
    latency.add_argument("--fifo-depth", type=int, default=DEFAULT_FIFO_DEPTH)
    latency.add_argument("--offset", type=int, default=12)
    latency.add_argument("--revision", choices=codes.REVISIONS, default="base")
    stream = commands.add_parser("stream", help="write the stimulus and expected stream of a schedule")
    stream.add_argument("schedule", help="schedule in JSON")
    stream.add_argument("output", help="hex file for $readmemh")
    stream.add_argument("--fifo-depth", type=int, default=DEFAULT_FIFO_DEPTH)
    stream.add_argument("--revision", choices=codes.REVISIONS, default="base")
    arguments = parser.parse_args(argv)

    if arguments.command == "latency":
        kinds = [("buffered", False)]
        if arguments.revision == "final":
            kinds.append(("bypassed", True))
        for name, bypass in kinds:
            rx_cycle, tx_cycle = hop_latency(arguments.fifo_depth, arguments.offset, bypass=bypass)
            print("%s hop latency %d cycles (receive pins in cycle %d, transmit pins in cycle %d)"
                  % (name, tx_cycle - rx_cycle, rx_cycle, tx_cycle))
        return 0

    with open(arguments.schedule) as handle:
        schedule = json.load(handle)
    bench = run_schedule(schedule, arguments.fifo_depth, arguments.revision)
    lines = expected_stream(bench)
    with open(arguments.output, "w") as handle:
        handle.write(STREAM_HEADER.format(source=arguments.schedule, count=len(lines)))
        handle.write("\n".join(lines) + "\n")
    print("wrote %d records to %s" % (len(lines), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
