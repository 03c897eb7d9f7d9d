#!/usr/bin/env python3
# Reference model self-checks

import binascii
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import codes  # noqa: E402
from router_model import (Bench, SLOTS, LINKS, LOCAL, RUNNING_TAIL, TX_PIN_DELAY,  # noqa: E402
                          hop_latency, table_commands)

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def setup(schedule, fifo_depth=6, revision="base"):
    bench = Bench(fifo_depth=fifo_depth, revision=revision)
    bench.reset_cycles.update(range(4))
    bench.run(8)
    bench.configure(table_commands(schedule))
    return bench


def valid_tx(bench, link):
    return [(cycle, word) for cycle, word in bench.tx_log[link] if word.valid]


def flag(bench, name, index=0):
    return (bench.router.flags.sticky[name] >> index) & 1


def run_to_end(bench, c0, last_frame):
    end = c0 + SLOTS * last_frame + SLOTS - 1
    bench.run(end + RUNNING_TAIL + 8 - bench.router.cycle)


# CRC-16
@test
def crc_check_value():
    value = int.from_bytes(b"123456789", "big")
    check(codes.crc16(value, 72) == 0x29B1, "CRC of '123456789' is 0x%04x" % codes.crc16(value, 72))


@test
def crc_matches_library_crc():
    generator = random.Random(6)
    for flit in [0, codes.mask(272)] + [generator.getrandbits(272) for _ in range(200)]:
        expected = binascii.crc_hqx(flit.to_bytes(34, "big"), 0xFFFF)
        check(codes.flit_crc(flit) == expected, "flit 0x%x: 0x%04x, library 0x%04x"
              % (flit, codes.flit_crc(flit), expected))


@test
def crc_residue_is_zero():
    generator = random.Random(1)
    for _ in range(200):
        flit = generator.getrandbits(272)
        message = (flit << 16) | codes.flit_crc(flit)
        check(codes.crc16(message, 288) == 0, "residue of flit 0x%x is not zero" % flit)


@test
def crc_flags_every_single_bit_flip():
    flit = random.Random(2).getrandbits(272)
    crc = codes.flit_crc(flit)
    for position in range(272):
        check(codes.flit_crc(flit ^ (1 << position)) != crc, "flip of bit %d not seen" % position)


# SEC-DED
@test
def secded_layout():
    check(len(codes.DATA_POSITIONS) == 57, "57 data positions")
    check(codes.DATA_POSITIONS[0] == 3 and codes.DATA_POSITIONS[-1] == 63, "d[0] at 3, d[56] at 63")
    check(codes.secded_encode(1) == 0xF, "d[0] alone gives bits 3, 2, 1 and 0")
    check(codes.secded_encode(0) == 0, "zero data gives the zero code word")


@test
def secded_corrects_every_single_error():
    generator = random.Random(3)
    for data in [0, codes.mask(57)] + [generator.getrandbits(57) for _ in range(20)]:
        code = codes.secded_encode(data)
        check(codes.secded_decode(code) == (data, False, False), "clean word 0x%x" % data)
        for position in range(64):
            result = codes.secded_decode(code ^ (1 << position))
            check(result == (data, True, False), "single error at %d of 0x%x gives %r"
                  % (position, data, result))


@test
def secded_flags_every_double_error():
    generator = random.Random(4)
    for data in [0, codes.mask(57), generator.getrandbits(57)]:
        code = codes.secded_encode(data)
        for first in range(64):
            for second in range(first + 1, 64):
                _, corrected, uncorrectable = codes.secded_decode(code ^ (1 << first) ^ (1 << second))
                check(uncorrectable and not corrected, "double error at %d, %d" % (first, second))


@test
def entry_words_round_trip():
    flit = random.Random(5).getrandbits(272)
    words = codes.flit_to_data_words(flit)
    check(words[4] >> (272 - 228) == 0, "bits beyond 271 are zero")
    check(codes.decode_entry(codes.encode_entry(flit)) == (flit, False, False), "round trip")


# Slot-table entry
@test
def table_entry_parity():
    entry = codes.make_table_entry(rx_we=1, rx_addr=77, tx_re=1, tx_addr=5, tx_port=3)
    action = codes.TableAction(entry)
    check(not action.error and action.receive and action.transmit, "good entry")
    check((action.rx_addr, action.tx_addr, action.tx_port) == (77, 5, 3), "fields")
    for position in range(22):
        check(codes.TableAction(entry ^ (1 << position)).error, "flip of bit %d not seen" % position)
    illegal = codes.TableAction(codes.make_table_entry(tx_re=1, tx_port=5))
    check(illegal.error and not illegal.transmit, "port 5 is illegal")


@test
def table_entry_bypass_bit_by_revision():
    entry = codes.make_table_entry(tx_re=1, tx_addr=0, tx_port=2, bypass=1)
    check(entry == 0x2A0100, "bypass to link 2 is 0x2A0100, got 0x%x" % entry)
    base = codes.TableAction(entry, "base")
    check(base.error and not base.transmit and not base.bypassed, "bit 19 is illegal in the base")
    local = codes.TableAction(codes.make_table_entry(rx_we=1, rx_addr=4, bypass=1), "base")
    check(local.error and not local.receive, "the base suppresses the receive action too")
    final = codes.TableAction(entry, "final")
    check(not final.error and final.transmit and final.bypassed, "bit 19 selects the bypass in the final drop")
    alone = codes.TableAction(codes.make_table_entry(rx_we=1, rx_addr=4, bypass=1), "final")
    check(not alone.error and alone.receive and not alone.transmit and not alone.bypassed,
          "bit 19 without tx_re does nothing in the final drop")
    check(codes.make_table_entry(tx_re=1, tx_port=0, bypass=1) == 0x80100, "entry 0x80100")
    check(codes.make_table_entry(rx_we=1, rx_addr=2) == 0x5, "entry 0x5")


# Configuration packet
@test
def config_packet_checks():
    commands = [codes.make_command(2, 0, 17, 0x123), codes.make_command(5, 1, 0, 3)]
    payload = codes.make_config_payload(commands)
    parsed = codes.parse_config_payload(payload)
    check(parsed is not None and len(parsed) == 2, "good packet parses")
    check(parsed[0]["target"] == 2 and parsed[0]["address"] == 17 and parsed[0]["data"] == 0x123, "fields")
    check(codes.parse_config_payload(payload ^ (1 << 230)) is None, "bad key is dropped")
    check(codes.parse_config_payload(payload ^ (1 << 100)) is None, "bad CRC is dropped")
    check(codes.parse_config_payload(codes.make_config_payload(commands, corrupt_crc=True)) is None,
          "corrupted CRC is dropped")
    for bad in [codes.make_command(6, 0, 0, 0), codes.make_command(0, 2, 0, 0)]:
        check(codes.parse_config_payload(codes.make_config_payload([bad])) is None, "illegal command")
    check(codes.parse_config_payload(codes.make_config_payload([codes.make_command(7, 3, 0, 0, valid=0)]))
          == [], "an invalid command is skipped")


# Router: latency and link path
@test
def hop_latency_is_12_cycles():
    for depth in (3, 4, 6):
        rx_cycle, tx_cycle = hop_latency(fifo_depth=depth)
        check(tx_cycle - rx_cycle == 12, "depth %d: %d cycles" % (depth, tx_cycle - rx_cycle))


def link_forwarding(bad_crc):
    offset = 12
    bench = setup({"offsets": [offset] * 4, "drain_frames": 0,
                   "tables": {"0": [{"slot": 40 + offset, "rx_addr": 9},
                                    {"slot": 50 + offset, "tx_addr": 9, "tx_port": 2}]}})
    c0 = bench.start()
    bench.stop_at(c0 + SLOTS * 2)
    for link in range(LINKS):
        bench.neighbour_frames(link, 0, 2)
    flit = codes.make_flit(codes.make_header(kind=3, injection_slot=77), 0xABCDEF)
    crc = codes.flit_crc(flit) ^ (0x8000 if bad_crc else 0)
    bench.drive_rx(0, bench.rx_pin_cycle(0, 1, 40), flit, crc=crc)
    run_to_end(bench, c0, 2)
    sent = valid_tx(bench, 2)
    check(len(sent) == 1, "one flit on link 2, saw %d" % len(sent))
    cycle, word = sent[0]
    check(cycle == bench.router.slot_cycle(1, 50 + offset) + TX_PIN_DELAY, "transmit cycle")
    expected = codes.set_poison(flit) if bad_crc else flit
    check(word.flit == expected, "flit 0x%x, expected 0x%x" % (word.flit, expected))
    check(word.crc == codes.flit_crc(word.flit), "fresh CRC on transmit")
    check(flag(bench, "err_crc", 0) == int(bad_crc), "stat_err_crc[0]")
    check(bench.router.flags.sticky["err_align"] == 0, "no alignment error")


@test
def link_flit_forwarded_clean():
    link_forwarding(bad_crc=False)


@test
def bad_crc_is_poisoned_and_flagged():
    link_forwarding(bad_crc=True)


@test
def first_frame_carries_no_link_flits():
    offset = 12
    bench = setup({"offsets": [offset] * 4, "drain_frames": 0,
                   "tables": {"1": [{"slot": 30 + offset, "rx_addr": 3},
                                    {"slot": 40 + offset, "tx_addr": 3, "tx_port": 0}]}})
    c0 = bench.start()
    bench.stop_at(c0 + SLOTS)
    bench.neighbour_frames(1, 0, 1)
    bench.drive_rx(1, bench.rx_pin_cycle(1, 0, 30), codes.make_flit(0, 1))
    run_to_end(bench, c0, 1)
    check(valid_tx(bench, 0) == [], "a link flit in frame 0 is not received")
    frames = [cycle for cycle, word in bench.tx_log[0] if word.frame]
    check(frames == [c0 + TX_PIN_DELAY, c0 + SLOTS + TX_PIN_DELAY], "frame bit in c(0)+5 of each frame")


@test
def wrong_frame_bit_sets_alignment_error():
    offset = 12
    bench = setup({"offsets": [offset] * 4, "drain_frames": 0,
                   "tables": {"0": [{"slot": 60 + offset, "rx_addr": 3},
                                    {"slot": 70 + offset, "tx_addr": 3, "tx_port": 1}]}})
    c0 = bench.start()
    bench.stop_at(c0 + SLOTS * 3)
    bench.neighbour_frames(0, 0, 1)
    bench.drive_rx(0, bench.rx_pin_cycle(0, 2, 1), 0, frame=1, valid=0)
    bench.drive_rx(0, bench.rx_pin_cycle(0, 2, 60), codes.make_flit(0, 5))
    run_to_end(bench, c0, 3)
    check(flag(bench, "err_align", 0) == 1, "stat_err_align[0]")
    check(valid_tx(bench, 1) == [], "the link reads idle after the miss")


# Router: crossbar
@test
def collision_forwards_lower_input():
    bench = setup({"drain_frames": 0, "tables": {
        "4": [{"slot": 10, "rx_addr": 1}, {"slot": 11, "rx_addr": 2},
              {"slot": 20, "tx_addr": 1, "tx_port": 3}],
        "3": [{"slot": 20, "tx_addr": 0, "tx_port": 0}]}})
    bench.run(2)
    c0 = bench.start()
    bench.stop_at(c0 + 100)
    bench.inject(c0 + 10, 0x111)
    run_to_end(bench, c0, 0)
    check(flag(bench, "err_collision") == 0, "no collision yet")

    # Name output 3 from links 1 and 2 and output 0 from link 3 and the local port
    bench = setup({"drain_frames": 0, "tables": {
        "4": [{"slot": 10, "rx_addr": 1}, {"slot": 20, "tx_addr": 1, "tx_port": 0}],
        "3": [{"slot": 20, "tx_addr": 0, "tx_port": 0}],
        "1": [{"slot": 30, "tx_addr": 0, "tx_port": 2}],
        "2": [{"slot": 30, "tx_addr": 0, "tx_port": 2}]}})
    c0 = bench.start()
    bench.stop_at(c0 + 100)
    bench.inject(c0 + 10, 0x222)
    run_to_end(bench, c0, 0)
    check(flag(bench, "err_collision") == 1, "stat_err_collision")
    check(valid_tx(bench, 0) == [], "link 3 (idle) wins over the local flit on output 0")
    check(bench.router.flags.count("err_collision") == 2, "two collisions counted")

    # Let the local flit meet an idle higher input
    bench = setup({"drain_frames": 0, "tables": {
        "4": [{"slot": 10, "rx_addr": 1}, {"slot": 20, "tx_addr": 1, "tx_port": 2}],
        "0": [{"slot": 20, "tx_addr": 0, "tx_port": 1}],
        "3": [{"slot": 20, "tx_addr": 0, "tx_port": 2}]}})
    c0 = bench.start()
    bench.stop_at(c0 + 100)
    bench.inject(c0 + 10, 0x333)
    run_to_end(bench, c0, 0)
    sent = valid_tx(bench, 2)
    check(flag(bench, "err_collision") == 1, "collision of link 3 and local on output 2")
    check(sent == [], "lower input link 3 wins and sends its idle")


@test
def collision_lower_link_flit_wins():
    offset = 12
    bench = setup({"offsets": [offset] * 4, "drain_frames": 0, "tables": {
        "0": [{"slot": 40 + offset, "rx_addr": 1}, {"slot": 50 + offset, "tx_addr": 1, "tx_port": 2}],
        "1": [{"slot": 40 + offset, "rx_addr": 1}, {"slot": 50 + offset, "tx_addr": 1, "tx_port": 2}]}})
    c0 = bench.start()
    bench.stop_at(c0 + SLOTS * 2)
    for link in range(LINKS):
        bench.neighbour_frames(link, 0, 2)
    for link in (0, 1):
        bench.drive_rx(link, bench.rx_pin_cycle(link, 1, 40), codes.make_flit(0, 0x500 + link))
    run_to_end(bench, c0, 2)
    sent = [codes.flit_payload(word.flit) for _, word in valid_tx(bench, 2)]
    check(sent == [0x500], "link 0 wins output 2: %r" % sent)
    check(flag(bench, "err_collision") == 1, "stat_err_collision")


# Router: local port
@test
def injection_and_inj_slot_lead():
    bench = setup({"drain_frames": 0, "tables": {
        "4": [{"slot": 10, "rx_addr": 1}, {"slot": 13, "tx_addr": 1, "tx_port": 0}]}})
    c0 = bench.start()
    bench.stop_at(c0 + 200)
    bench.inject(c0 + 10, 0xBEEF)
    run_to_end(bench, c0, 0)
    for slot in (0, 10, 100):
        check(bench.outputs[c0 + slot - 2].inj_slot == slot, "inj_slot two cycles ahead of slot %d" % slot)
    check(bench.outputs[c0 + 10].inj_ready == 1 and bench.outputs[c0 + 11].inj_ready == 0, "inj_ready in c(10)")
    sent = valid_tx(bench, 0)
    check(len(sent) == 1 and sent[0][0] == c0 + 13 + TX_PIN_DELAY, "flit on link 0 in c(13)+5")
    header = codes.flit_header(sent[0][1].flit)
    check(header == codes.make_header(injection_slot=10), "header 0x%04x" % header)
    check(bench.outputs[c0].stat_running == 1 and bench.outputs[c0 - 1].stat_running == 0, "stat_running in c(0)")


@test
def late_injected_flit_takes_next_receive_slot():
    schedule = {"drain_frames": 0, "tables": {
        "4": [{"slot": 10, "rx_addr": 1}, {"slot": 13, "tx_addr": 1, "tx_port": 0},
              {"slot": 40, "rx_addr": 2}, {"slot": 43, "tx_addr": 2, "tx_port": 1}]}}
    bench = setup(schedule)
    c0 = bench.start()
    bench.stop_at(c0 + 200)
    bench.inject(c0 + 11, 0xCAFE)
    run_to_end(bench, c0, 0)
    check(bench.accepted[-1][0] == c0 + 40, "accepted in c(40)")
    check(valid_tx(bench, 0) == [], "slot 10 wrote an idle, so link 0 sends nothing")
    sent = valid_tx(bench, 1)
    check(len(sent) == 1 and codes.flit_payload(sent[0][1].flit) == 0xCAFE, "late flit leaves on link 1")
    check(codes.flit_header(sent[0][1].flit) & 0xFF == 40, "header names slot 40")


@test
def ejection_overflow_drops():
    tables = {"4": []}
    for slot in range(10, 75):
        tables["4"].append({"slot": slot, "rx_addr": slot - 10})
        tables["4"].append({"slot": slot + 3, "tx_addr": slot - 10, "tx_port": 4})
    bench = setup({"drain_frames": 0, "tables": tables})
    bench.ej_ready_default = 0
    c0 = bench.start()
    bench.stop_at(c0 + 150)
    for slot in range(10, 75):
        bench.inject(c0 + slot, 0x1000 + slot)
    bench.run(c0 + 150 - bench.router.cycle)
    check(flag(bench, "err_overflow") == 1, "stat_err_overflow")
    check(bench.router.flags.count("err_overflow") == 1, "exactly one flit dropped")
    bench.ej_ready_default = 1
    run_to_end(bench, c0, 0)
    payloads = [payload for _, payload, _ in bench.ejected]
    check(payloads == [0x1000 + slot for slot in range(10, 74)], "first 64 flits ejected in order")


@test
def ejection_poison_on_uncorrectable():
    bench = setup({"drain_frames": 0, "tables": {
        "4": [{"slot": 10, "rx_addr": 1}, {"slot": 13, "tx_addr": 1, "tx_port": 4}]}})
    bench.router.ejection.faults[(2, 0)] = 0x3
    c0 = bench.start()
    bench.stop_at(c0 + 100)
    bench.inject(c0 + 10, 0x55)
    run_to_end(bench, c0, 0)
    check(len(bench.ejected) == 1 and bench.ejected[0][2] == 1, "ej_poison")
    check(flag(bench, "err_ecc", LOCAL) == 1, "stat_err_ecc[4]")


# Router: buffer
@test
def same_cycle_read_returns_old_entry():
    bench = setup({"drain_frames": 1, "tables": {
        "4": [{"slot": 20, "rx_addr": 6}, {"slot": 22, "tx_addr": 6, "tx_port": 0}]}})
    c0 = bench.start()
    bench.stop_at(c0 + SLOTS + 100)
    bench.inject(c0 + 20, 0xA)
    bench.inject(c0 + SLOTS + 20, 0xB)
    run_to_end(bench, c0, 2)
    sent = [(cycle - c0, codes.flit_payload(word.flit)) for cycle, word in valid_tx(bench, 0)]
    expected = [(SLOTS + 22 + TX_PIN_DELAY, 0xA), (2 * SLOTS + 22 + TX_PIN_DELAY, 0xB)]
    check(sent == expected, "read in the write cycle sends the previous frame's flit: %r" % sent)


@test
def unwritten_entry_sends_idle_without_flags():
    schedule = {"drain_frames": 0, "tables": {
        "4": [{"slot": 5, "tx_addr": 9, "tx_port": 1}, {"slot": 50, "rx_addr": 9}]}}
    bench = setup(schedule)
    bench.router.buffers[LOCAL].memory[9] = [0x1234567, 0, 0xFFFF, 3, 5]
    c0 = bench.start()
    bench.stop_at(c0 + 100)
    bench.inject(c0 + 50, 0x77)
    run_to_end(bench, c0, 0)
    check(valid_tx(bench, 1) == [], "idle for an unwritten entry")

    # Restart and read the flit of the last run before its write
    bench.run(4)
    c0 = bench.start()
    bench.stop_at(c0 + 100)
    run_to_end(bench, c0, 0)
    check(valid_tx(bench, 1) == [], "a start clears the written-entry vector")
    for name in ("err_ecc", "ecc_fixed"):
        check(bench.router.flags.sticky[name] == 0, "no %s flag" % name)


@test
def buffer_ecc_single_and_double():
    for flips, poison in ((0x10, 0), (0x11, 1)):
        bench = setup({"drain_frames": 0, "tables": {
            "4": [{"slot": 10, "rx_addr": 1}, {"slot": 13, "tx_addr": 1, "tx_port": 2}]}})
        bench.router.buffers[LOCAL].faults[(3, 1)] = flips
        c0 = bench.start()
        bench.stop_at(c0 + 100)
        bench.inject(c0 + 10, 0x99)
        run_to_end(bench, c0, 0)
        sent = valid_tx(bench, 2)
        check(len(sent) == 1, "flit sent")
        word = sent[0][1]
        check(codes.flit_poison(word.flit) == poison, "poison %d" % poison)
        check(codes.flit_payload(word.flit) == 0x99, "payload kept")
        check(flag(bench, "ecc_fixed", LOCAL) == 1 - poison, "stat_ecc_fixed[4]")
        check(flag(bench, "err_ecc", LOCAL) == poison, "stat_err_ecc[4]")


@test
def table_parity_error_suppresses_entry():
    bench = setup({"drain_frames": 0, "tables": {
        "4": [{"slot": 10, "rx_addr": 1}, {"slot": 13, "tx_addr": 1, "tx_port": 2},
              {"slot": 30, "rx_addr": 2}, {"slot": 33, "tx_addr": 2, "tx_port": 2}]}})
    bench.router.tables[LOCAL].faults[13] = 1 << 21
    c0 = bench.start()
    bench.stop_at(c0 + 100)
    bench.inject(c0 + 10, 0x1)
    bench.inject(c0 + 30, 0x2)
    run_to_end(bench, c0, 0)
    sent = [codes.flit_payload(word.flit) for _, word in valid_tx(bench, 2)]
    check(sent == [0x2], "entry 13 suppressed, entry 33 sent: %r" % sent)
    check(flag(bench, "err_table", LOCAL) == 1, "stat_err_table[4]")


# Router: schedule control
@test
def stop_drains_next_frame_reads():
    for drain, delivered in ((1, True), (0, False)):
        bench = setup({"drain_frames": drain, "tables": {
            "4": [{"slot": 200, "rx_addr": 4}, {"slot": 10, "tx_addr": 4, "tx_port": 3}]}})
        c0 = bench.start()
        bench.stop_at(c0 + 249)
        bench.inject(c0 + 200, 0xD00D)
        run_to_end(bench, c0, drain)
        sent = valid_tx(bench, 3)
        if delivered:
            check(len(sent) == 1 and sent[0][0] == c0 + SLOTS + 10 + TX_PIN_DELAY, "delivered in the drain frame")
        else:
            check(sent == [], "not delivered without a drain frame")
        end = c0 + SLOTS * drain + SLOTS - 1
        check(bench.running_fell == end + RUNNING_TAIL, "stat_running falls 8 cycles after c(255)")
        frames = [cycle for cycle, word in bench.tx_log[3] if word.frame]
        check(len(frames) == drain + 1, "frame bit in every frame, drain included")


@test
def injection_closes_at_stop():
    bench = setup({"drain_frames": 1, "tables": {
        "4": [{"slot": slot, "rx_addr": slot % 128} for slot in range(SLOTS)]}})
    c0 = bench.start()
    bench.stop_at(c0 + 100)
    run_to_end(bench, c0, 1)
    check(bench.outputs[c0 + 100].inj_ready == 1, "ready in the cycle stat_run falls")
    stopped = c0 + 2 * SLOTS - 1 + RUNNING_TAIL
    check(all(bench.outputs[cycle].inj_ready == 0 for cycle in range(c0 + 101, stopped)),
          "inj_ready low while draining")
    check(bench.outputs[stopped].inj_ready == 0, "parser closed in the first stopped cycle")
    check(bench.outputs[stopped + 1].inj_ready == 1, "parser ready one cycle after stat_running falls")


@test
def stop_completes_frame_of_slot_s_plus_4():
    for stop_slot, last_frame in ((251, 0), (252, 1)):
        bench = setup({"drain_frames": 0, "tables": {}})
        c0 = bench.start()
        bench.stop_at(c0 + stop_slot)
        run_to_end(bench, c0, 1)
        fell = c0 + SLOTS * last_frame + SLOTS - 1 + RUNNING_TAIL
        check(bench.running_fell == fell, "stat_run first low at the end of c(%d): stat_running falls in "
              "cycle %d, expected %d" % (stop_slot, bench.running_fell - c0, fell - c0))


@test
def rise_during_drain_restarts_when_stopped():
    bench = setup({"drain_frames": 0, "tables": {}})
    c0 = bench.start()
    bench.stop_at(c0 + 100)
    bench.set_run(c0 + 150, 1)
    bench.run(c0 + 300 - bench.router.cycle)
    stopped = c0 + SLOTS - 1 + RUNNING_TAIL
    low = [cycle - c0 for cycle in range(c0, c0 + 300) if not bench.outputs[cycle].stat_running]
    check(low == list(range(stopped - c0, stopped - c0 + 4)),
          "stat_running low for four cycles from c(255)+8: %r" % low[:8])
    check(bench.router.c0() == stopped + 4, "restart from the first stopped cycle")


@test
def injection_opens_three_cycles_after_reset():
    bench = Bench(fifo_depth=6)
    bench.reset_cycles.update(range(4))
    bench.inject(0, codes.make_config_payload([codes.make_command(LOCAL, 0, 3, 0)]))
    bench.run(12)
    ready = [cycle for cycle in range(12) if bench.outputs[cycle].inj_ready]
    check(ready[:1] == [7], "reset sampled high at the end of cycle 4, inj_ready first high in 7: %r" % ready)
    check([cycle for cycle, _ in bench.accepted] == [7], "flit taken in the first ready cycle")


@test
def parser_timing_and_start_wait():
    bench = setup({"drain_frames": 0, "tables": {}})
    entries = [codes.make_table_entry(rx_we=1, rx_addr=index) for index in range(4)]
    good = codes.make_config_payload([codes.make_command(LOCAL, 0, 40 + index, entries[index])
                                      for index in range(4)])
    bad = codes.make_config_payload([codes.make_command(LOCAL, 0, 50, entries[0])], corrupt_crc=True)
    for payload, busy in ((good, 5), (bad, 1)):
        bench.run_until(lambda: bench.outputs[bench.router.cycle - 1].inj_ready)
        taken = bench.router.cycle
        bench.inject(taken, payload)
        bench.run(10)
        check(bench.accepted[-1][0] == taken, "packet taken at once")
        ready = [bench.outputs[taken + step].inj_ready for step in range(1, busy + 2)]
        check(ready == [0] * busy + [1], "inj_ready low for %d cycles after the packet: %r" % (busy, ready))

    # Command k of a packet reaches its table at the end of the taken cycle + 4 + k
    bench.run_until(lambda: bench.outputs[bench.router.cycle - 1].inj_ready)
    taken = bench.router.cycle
    bench.inject(taken, good)
    table = bench.router.tables[LOCAL].entries
    for index in range(4):
        table[40 + index] = 0
    bench.run(4)
    for index in range(4):
        bench.run(1)
        check(table[40 + index] == entries[index] and (index == 3 or table[41 + index] == 0),
              "command %d applied at the end of the taken cycle + %d" % (index, 4 + index))

    # A start asked for in the cycle of a take waits for every command
    for commands, delay in ((4, 12), (1, 10)):
        bench.run_until(lambda: bench.outputs[bench.router.cycle - 1].inj_ready)
        taken = bench.router.cycle
        previous = bench.router.c0()
        bench.inject(taken, codes.make_config_payload(
            [codes.make_command(LOCAL, 0, 60 + index, entries[index]) for index in range(commands)]))
        bench.set_run(taken, 1)
        bench.run_until(lambda: bench.router.c0() != previous)
        check(bench.accepted[-1][0] == taken, "packet taken in the cycle stat_run rises")
        check(bench.router.c0() == taken + delay, "%d commands: c(0) in taken + %d, not + %d"
              % (commands, delay, bench.router.c0() - taken))
        bench.stop_at(bench.router.cycle)
        bench.run_until(lambda: bench.router.counter.stopped(bench.router.cycle), 1000)
        bench.run(4)


@test
def inj_slot_zero_while_stopped():
    bench = setup({"drain_frames": 0, "tables": {}})
    check(bench.outputs[bench.router.cycle - 1].inj_slot == 0, "0 before the start")
    c0 = bench.start()
    bench.stop_at(c0 + 10)
    run_to_end(bench, c0, 0)
    check(bench.outputs[c0 + 253].inj_slot == 255, "slot 255 announced in c(253)")
    check(all(bench.outputs[cycle].inj_slot == 0 for cycle in range(c0 + 254, bench.router.cycle)),
          "0 from c(254) on")


@test
def ejection_timing_and_same_cycle_take():
    tables = {"4": []}
    for slot in range(10, 75):
        tables["4"].append({"slot": slot, "rx_addr": slot - 10})
        tables["4"].append({"slot": slot + 3, "tx_addr": slot - 10, "tx_port": 4})
    arrival_of_last = 74 + 3 + 3
    for take_cycle, dropped in ((None, 1), (arrival_of_last, 0)):
        bench = setup({"drain_frames": 0, "tables": tables})
        bench.ej_ready_default = 0
        c0 = bench.start()
        bench.stop_at(c0 + 150)
        if take_cycle is not None:
            bench.ej_ready_default = 1
            bench.ej_ready_low = set(range(c0 + 150)) - {c0 + take_cycle}
        for slot in range(10, 75):
            bench.inject(c0 + slot, 0x1000 + slot)
        bench.run(c0 + 150 - bench.router.cycle)
        check(bench.outputs[c0 + 13 + 6].ej_valid == 0 and bench.outputs[c0 + 13 + 7].ej_valid == 1,
              "ej_valid first in c(13)+7")
        check(bench.router.flags.count("err_overflow") == dropped, "%d flits dropped" % dropped)
        if dropped:
            pin = [bench.outputs[c0 + arrival_of_last + step].flags["err_overflow"] for step in (1, 2)]
            check(pin == [0, 1], "stat_err_overflow at the pin two cycles after the arrival: %r" % pin)


@test
def start_needs_stat_run_low_after_reset():
    bench = setup({"drain_frames": 0, "tables": {}})
    bench.set_run(bench.router.cycle, 1)
    bench.run(20)
    check(bench.router.c0() is not None, "started")
    bench.reset_cycles.update(range(bench.router.cycle, bench.router.cycle + 4))
    bench.run(40)
    check(bench.router.c0() is None and bench.outputs[bench.router.cycle - 1].stat_running == 0,
          "stopped after reset with stat_run high")
    bench.set_run(bench.router.cycle, 0)
    bench.run(3)
    c0 = bench.start()
    check(c0 == bench.router.cycle + 3, "starts after stat_run falls and rises")


@test
def config_errors_and_data_while_running():
    bench = setup({"drain_frames": 0, "tables": {}})
    bad = codes.make_config_payload([codes.make_command(LOCAL, 0, 7, codes.make_table_entry(rx_we=1))],
                                    corrupt_crc=True)
    bench.inject(bench.router.cycle, bad)
    bench.run(10)
    check(flag(bench, "err_config") == 1, "bad configuration flit flagged")
    check(bench.router.tables[LOCAL].entries[7] == 0, "table unchanged")
    bench.clear_cycles.add(bench.router.cycle)
    bench.run(2)
    check(bench.router.flags.sticky["err_config"] == 0, "stat_clear clears the flag")

    # A configuration flit while running is data
    bench.configure([codes.make_command(LOCAL, 0, 7, codes.make_table_entry(rx_we=1, rx_addr=3)),
                     codes.make_command(LOCAL, 0, 10, codes.make_table_entry(tx_re=1, tx_addr=3, tx_port=4))])
    c0 = bench.start()
    bench.stop_at(c0 + 50)
    good = codes.make_config_payload([codes.make_command(LOCAL, 0, 7, 0)])
    bench.inject(c0 + 7, good)
    run_to_end(bench, c0, 0)
    check(len(bench.ejected) == 1 and bench.ejected[0][1] == good, "ejected as data")
    check(bench.router.tables[LOCAL].entries[7] != 0, "table not written while running")
    check(flag(bench, "err_config") == 0, "no configuration error")


# Final drop: cut-through bypass
def bypass_link_setup(tables, revision="final", frames=2):
    offset = 12
    bench = setup({"offsets": [offset] * 4, "drain_frames": 0, "tables": tables}, revision=revision)
    c0 = bench.start()
    bench.stop_at(c0 + SLOTS * frames)
    for link in range(LINKS):
        bench.neighbour_frames(link, 0, frames)
    return bench, c0, offset


@test
def bypass_link_hop_and_write():
    offset = 12
    bench, c0, _ = bypass_link_setup({"0": [
        {"slot": 40 + offset, "rx_addr": 9, "bypass": 1, "tx_port": 2},
        {"slot": 50 + offset, "tx_addr": 9, "tx_port": 3}]})
    flit = codes.make_flit(codes.make_header(kind=2, injection_slot=5), 0xB1B1)
    rx_cycle = bench.rx_pin_cycle(0, 1, 40)
    bench.drive_rx(0, rx_cycle, flit)
    run_to_end(bench, c0, 2)
    bypassed = valid_tx(bench, 2)
    check(len(bypassed) == 1, "one bypassed flit on link 2, saw %d" % len(bypassed))
    cycle, word = bypassed[0]
    check(cycle == bench.router.slot_cycle(1, 40 + offset) + TX_PIN_DELAY, "bypassed flit in c(s)+5")
    check(cycle - rx_cycle == 9, "bypassed hop %d cycles" % (cycle - rx_cycle))
    check(word.flit == flit and word.crc == codes.flit_crc(flit), "flit unchanged with a fresh CRC")
    buffered = valid_tx(bench, 3)
    check(len(buffered) == 1 and buffered[0][1].flit == flit, "the receive action also wrote the flit")
    check(buffered[0][0] == bench.router.slot_cycle(1, 50 + offset) + TX_PIN_DELAY, "read in slot 62")
    check(all(value == 0 for value in bench.router.flags.sticky.values()), "no flag")


@test
def bypass_idle_word_sends_idle():
    offset = 12
    bench, c0, _ = bypass_link_setup({"1": [{"slot": 30 + offset, "bypass": 1, "tx_port": 0}]})
    run_to_end(bench, c0, 2)
    check(valid_tx(bench, 0) == [], "idle slot for an idle word")
    check(all(value == 0 for value in bench.router.flags.sticky.values()), "no flag")


@test
def bypass_collides_with_buffered_read():
    offset = 12
    slot = 70 + offset

    # Link 0 reads a buffered flit for output 2 while link 3 bypasses its word there
    bench, c0, _ = bypass_link_setup({
        "0": [{"slot": 40 + offset, "rx_addr": 1}, {"slot": slot, "tx_addr": 1, "tx_port": 2}],
        "3": [{"slot": slot, "bypass": 1, "tx_port": 2}]})
    bench.drive_rx(0, bench.rx_pin_cycle(0, 1, 40), codes.make_flit(0, 0xA0))
    bench.drive_rx(3, bench.rx_pin_cycle(3, 1, 70), codes.make_flit(0, 0xA3))
    run_to_end(bench, c0, 2)
    sent = [codes.flit_payload(word.flit) for _, word in valid_tx(bench, 2)]
    check(sent == [0xA0], "buffered flit of link 0 wins: %r" % sent)
    events = [event[0] for event in bench.router.flags.events if event[1] == "err_collision"]
    check(events == [bench.router.slot_cycle(frame, slot) + 3 for frame in range(3)],
          "a collision in slot %d of every frame: %r" % (slot, [cycle - c0 for cycle in events]))

    # Link 1 bypasses an idle word for output 4 while the local port reads a flit for it
    bench, c0, _ = bypass_link_setup({
        "4": [{"slot": 20, "rx_addr": 5}, {"slot": slot, "tx_addr": 5, "tx_port": 4}],
        "1": [{"slot": slot, "bypass": 1, "tx_port": 4}]})
    bench.inject(bench.router.slot_cycle(1, 20), 0x44)
    run_to_end(bench, c0, 2)
    check(bench.ejected == [], "the idle bypass of link 1 wins output 4")
    check(flag(bench, "err_collision") == 1, "stat_err_collision")


@test
def bypass_bad_crc_is_poisoned():
    offset = 12
    bench, c0, _ = bypass_link_setup({"2": [
        {"slot": 40 + offset, "rx_addr": 7, "bypass": 1, "tx_port": 1},
        {"slot": 60 + offset, "tx_addr": 7, "tx_port": 0}]})
    flit = codes.make_flit(codes.make_header(injection_slot=9), 0xC0C0)
    bench.drive_rx(2, bench.rx_pin_cycle(2, 1, 40), flit, crc=codes.flit_crc(flit) ^ 0x10)
    run_to_end(bench, c0, 2)
    for link in (1, 0):
        sent = valid_tx(bench, link)
        check(len(sent) == 1, "one flit on link %d" % link)
        word = sent[0][1]
        check(word.flit == codes.set_poison(flit), "link %d: poisoned flit" % link)
        check(word.crc == codes.flit_crc(word.flit), "link %d: fresh CRC" % link)
    check(flag(bench, "err_crc", 2) == 1, "stat_err_crc[2]")

    # A bad word in a slot without any action is still flagged
    bench, c0, _ = bypass_link_setup({}, revision="base")
    bench.drive_rx(2, bench.rx_pin_cycle(2, 1, 90), flit, crc=codes.flit_crc(flit) ^ 1)
    run_to_end(bench, c0, 2)
    check(flag(bench, "err_crc", 2) == 1, "stat_err_crc[2] without an action")


@test
def bypass_makes_no_buffer_read():
    offset = 12
    tables = {"1": [{"slot": 30 + offset, "rx_addr": 0},
                    {"slot": 40 + offset, "bypass": 1, "tx_addr": 0, "tx_port": 2},
                    {"slot": 50 + offset, "tx_addr": 0, "tx_port": 3}]}
    bench, c0, _ = bypass_link_setup(tables)
    bench.router.buffers[1].faults[(2, 0)] = 0x6
    stored = codes.make_flit(0, 0x5707)
    fresh = codes.make_flit(0, 0xF2E5)
    bench.drive_rx(1, bench.rx_pin_cycle(1, 1, 30), stored)
    bench.drive_rx(1, bench.rx_pin_cycle(1, 1, 40), fresh)
    bench.run(bench.router.slot_cycle(1, 50 + offset) - bench.router.cycle)
    check(bench.router.flags.count("err_ecc") == 0 and bench.router.flags.count("ecc_fixed") == 0,
          "no ECC event from the bypass entry")
    run_to_end(bench, c0, 2)
    sent = valid_tx(bench, 2)
    check(len(sent) == 1 and sent[0][1].flit == fresh, "the bypassed flit leaves clean")
    read = valid_tx(bench, 3)
    check(len(read) == 1 and read[0][1].flit == codes.set_poison(stored), "a real read of the entry is poisoned")
    check(bench.router.flags.count("err_ecc", 1) == 1, "one ECC event, from the buffered read")


@test
def base_rejects_bypass_entries():
    offset = 12
    tables = {"0": [{"slot": 30 + offset, "rx_addr": 0},
                    {"slot": 40 + offset, "bypass": 1, "tx_addr": 0, "tx_port": 2}],
              "4": [{"slot": 8, "rx_addr": 2, "bypass": 1, "tx_port": 1}]}
    for revision in ("base", "final"):
        bench, c0, _ = bypass_link_setup(tables, revision=revision)
        bench.drive_rx(0, bench.rx_pin_cycle(0, 1, 30), codes.make_flit(0, 0x01D))
        bench.drive_rx(0, bench.rx_pin_cycle(0, 1, 40), codes.make_flit(0, 0x0E))
        bench.inject(bench.router.slot_cycle(1, 8), 0x1C)
        run_to_end(bench, c0, 2)
        link = [codes.flit_payload(word.flit) for _, word in valid_tx(bench, 2)]
        local = [codes.flit_payload(word.flit) for _, word in valid_tx(bench, 1)]
        ready = bench.outputs[bench.router.slot_cycle(1, 8)].inj_ready
        if revision == "base":
            check(link == [] and local == [], "the base sends nothing for a bypass entry")
            check(ready == 0, "inj_ready low in the base's local bypass slot")
            check(flag(bench, "err_table", 0) == 1 and flag(bench, "err_table", LOCAL) == 1,
                  "stat_err_table[0] and [4]")
            events = [event[0] for event in bench.router.flags.events if event[1] == "err_table"]
            check(bench.router.slot_cycle(1, 40 + offset) - 1 in events, "flag event in c(s)-1, at the pin from c(s)+1")
        else:
            check(link == [0x0E] and local == [0x1C], "the final drop bypasses both: %r %r" % (link, local))
            check(ready == 1, "inj_ready high in the final drop's local bypass slot with rx_we")
            check(bench.router.flags.sticky["err_table"] == 0, "no table error in the final drop")


@test
def local_bypass_needs_a_transfer():
    tables = {"4": [{"slot": 8, "bypass": 1, "tx_port": 0}, {"slot": 9, "rx_addr": 2},
                    {"slot": 12, "tx_addr": 2, "tx_port": 1}]}
    bench = setup({"drain_frames": 0, "tables": tables}, revision="final")
    check(bench.router.tables[LOCAL].entries[8] == 0x80100 and bench.router.tables[LOCAL].entries[9] == 0x5,
          "entries 8 and 9 of the review's case")
    c0 = bench.start()
    bench.stop_at(c0 + 100)
    bench.inject(c0 + 7, 0xF00D)
    run_to_end(bench, c0, 0)
    check(bench.outputs[c0 + 8].inj_ready == 0 and bench.outputs[c0 + 9].inj_ready == 1,
          "inj_ready low in c(8), high in c(9)")
    check([cycle - c0 for cycle, _ in bench.accepted if cycle >= c0] == [9], "taken in c(9) only")
    check(valid_tx(bench, 0) == [], "slot 8 sends an idle slot")
    sent = valid_tx(bench, 1)
    check(len(sent) == 1 and sent[0][0] == c0 + 12 + TX_PIN_DELAY, "sent once, by slot 12")
    check(codes.flit_header(sent[0][1].flit) == codes.make_header(injection_slot=9), "header names slot 9")


@test
def local_bypass_with_receive():
    tables = {"4": [{"slot": 20, "rx_addr": 3, "bypass": 1, "tx_port": 1},
                    {"slot": 30, "tx_addr": 3, "tx_port": 2}]}
    bench = setup({"drain_frames": 1, "tables": tables}, revision="final")
    c0 = bench.start()
    bench.stop_at(c0 + SLOTS + 100)
    bench.inject(c0 + 20, 0xBEAD)
    run_to_end(bench, c0, 2)
    bypassed = valid_tx(bench, 1)
    check([cycle - c0 for cycle, _ in bypassed] == [20 + TX_PIN_DELAY], "bypassed in c(20)+5, once")
    check(codes.flit_header(bypassed[0][1].flit) == codes.make_header(injection_slot=20), "header of slot 20")
    read = valid_tx(bench, 2)
    check([cycle - c0 for cycle, _ in read] == [30 + TX_PIN_DELAY], "written and read once")
    check(read[0][1].flit == bypassed[0][1].flit, "the same flit")

    # Nothing offered in the second frame, and nothing taken while draining in the third
    check(bench.outputs[c0 + SLOTS + 20].inj_ready == 1, "ready in the second frame")
    check(bench.outputs[c0 + 2 * SLOTS + 20].inj_ready == 0, "not ready while draining")


@test
def drain_keeps_link_bypass_and_idles_local_bypass():
    offset = 12
    tables = {"4": [{"slot": 20, "rx_addr": 3, "bypass": 1, "tx_port": 1}],
              "2": [{"slot": 50 + offset, "bypass": 1, "tx_port": 0}]}
    bench = setup({"offsets": [offset] * 4, "drain_frames": 1, "tables": tables}, revision="final")
    c0 = bench.start()
    bench.stop_at(c0 + SLOTS + 200)
    for link in range(LINKS):
        bench.neighbour_frames(link, 0, 2)
    bench.inject(c0 + 2 * SLOTS + 20, 0xD1)
    bench.drive_rx(2, bench.rx_pin_cycle(2, 2, 50), codes.make_flit(0, 0xD2))
    run_to_end(bench, c0, 2)
    check(valid_tx(bench, 1) == [], "no local bypass while draining")
    check([cycle for cycle, _ in bench.accepted if c0 <= cycle < bench.running_fell] == [],
          "nothing taken while draining")
    sent = valid_tx(bench, 0)
    check(len(sent) == 1 and sent[0][0] == bench.router.slot_cycle(2, 50 + offset) + TX_PIN_DELAY,
          "link bypass forwards in the drain frame")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print("pass %s" % function.__name__)
        sys.stdout.flush()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
