# Reference model checks

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import gen_cases  # noqa: E402
import psr_model as m  # noqa: E402


def fresh_partition():
    return m.Partition(0)


def test_decay_factors_at_reset():
    factors = m.decay_reset()
    assert factors[0] == 4096
    assert factors[1] == 3840
    assert factors[15] == 256


def test_decay_arithmetic():
    factors = m.decay_reset()
    # 1000 * 3840 / 4096 = 937.5
    assert m.decay(1000, 1, factors) == 937
    # 4095 * 2048 / 4096 = 2047.5
    assert m.decay(4095, 8, factors) == 2047
    assert m.decay(4095, 15, factors) == 255
    assert m.decay(1, 1, factors) == 0


def test_bypass_at_zero_difference():
    part = fresh_partition()
    part.increment(0, 3)
    part.increment(0, 3)
    # two increments in one step add exactly, with no multiply by 4095/4096
    assert part.trace[0][0] == [512, 3]
    assert m.decay(4095, 0, m.decay_reset()) == 4095


def test_increment_decays_both_halves():
    part = fresh_partition()
    part.trace[7] = [[1000, 2], [2000, 1]]
    part.increment(15, 3)
    # even half d = 1, odd half d = 2 and incremented
    assert part.trace[7][0] == [937, 3]
    assert part.trace[7][1] == [1750 + 256, 3]


def test_saturation():
    part = fresh_partition()
    for _ in range(17):
        part.increment(4, 0)
    assert part.trace[2][0][0] == 4095
    part.trace_inc = 0xFFF
    part.trace[3] = [[1, 0], [0, 0]]
    part.increment(6, 0)
    assert part.trace[3][0][0] == 4095


def test_stamp_wrap():
    part = fresh_partition()
    part.trace[9] = [[2000, 14], [0, 14]]
    part.update(9, 17)
    # 17 modulo 16 is 1, and 1 - 14 modulo 16 is 3
    assert part.trace[9][0] == [(2000 * 3328) >> 12, 1]
    part.trace[9] = [[2000, 1], [0, 1]]
    part.update(9, 1 + 16)
    assert part.trace[9][0] == [2000, 1]


def test_stamp_wrap_scenario_reads_every_age():
    # every partition, bank and half meets ages 0 to 8 with each stamp bit at 0 and at 1
    assert gen_cases.missing_age_cases() == []
    words = [word for _, word in gen_cases.ladder_pairs()]
    assert len(set(words)) == len(words)
    assert not set(words + [w + 1 for w in words]) & set(gen_cases.WRAP_WORDS)


def test_group_word_ranges():
    assert m.group_words(10, 1) == [10]
    assert m.group_words(10, 2) == [10]
    assert m.group_words(10, 3) == [10, 11]
    assert m.group_words(10, 16) == list(range(10, 18))
    assert m.group_words(510, 16) == [510, 511, 0, 1, 2, 3, 4, 5]
    assert m.group_words(511, 5) == [511, 0, 1]


def test_writeback_words():
    part = fresh_partition()
    part.trace[511] = [[100, 0], [200, 0]]
    part.trace[0] = [[300, 0], [400, 0]]
    result = part.reverse_group(511, 3, 0)
    assert result == [(0, False, 200, 100), (1, True, 400, 300)]
    assert m.writeback(5, 1, True, 400, 300) == 0x5319012C


def test_scrub_blocks():
    part = fresh_partition()
    part.trace[64] = [[1000, 0], [1000, 0]]
    part.scrub(1)
    assert part.trace[64][0] == [1000, 0]
    part.scrub(1)
    assert part.trace[64][0] == [937, 1]
    for _ in range(6):
        part.scrub(1)
    assert part.scrub_block == 0


def test_word_formats():
    assert m.spike_out(4, 0x3FF) == 0x040003FF
    assert m.header_out(3, 0x1FF, 0x1FF, 16, 15) == 0x7FFFFFCF
    assert m.step_marker(m.REVERSE_DONE, 17) == 0xA0000001
    assert m.unpack_forward(m.forward_entry(0x15, 0x2AA, 0xC3)) == (0x15, 0x2AA, 0xC3)
    assert m.unpack_reverse(m.reverse_entry(0x9, 0x155, 16)) == (0x9, 0x155, 16)
    assert m.unpack_trace(m.pack_trace(1, 2, 3, 4)) == [[1, 2], [3, 4]]


def test_address_map():
    assert m.decode(0x00000, 2) == ("status",)
    assert m.decode(0x00004, 2) is None
    assert m.decode(0x00108, 2) == ("top", 2)
    assert m.decode(0x0010C, 2) is None
    assert m.decode(0x017FC, 2) == ("outbound", 255)
    assert m.decode(0x71000, 2) == ("trace", 3, 0)
    assert m.decode(0x42050, 2) == ("register", 0, 20)
    assert m.decode(0x42054, 2) is None
    assert m.decode(0x44000, 2) is None
    assert m.decode(0x80000, 2) is None
    assert m.decode(0xABC40004, 2) == ("forward", 0, 1)
    assert m.decode(0x00100, 1) is None
    assert m.decode(0x00102, 2) is None


def test_registers():
    router = m.Router()
    assert router.ahb(False, 0x42000) == (m.OKAY, 0x100)
    assert router.ahb(False, 0x4203C) == (m.OKAY, 256)
    router.ahb(True, 0x42000, 0xFFFFFFFF)
    assert router.ahb(False, 0x42000) == (m.OKAY, 0xFFF)
    router.ready = False
    assert router.ahb(False, 0x42000)[0] == m.ERROR
    assert router.ahb(False, 0x00000) == (m.OKAY, 0)


def test_step_forward_and_reverse():
    router = m.Router()
    router.ahb(True, 0x50000 + 4 * 5, m.forward_entry(0x13, 9, 2))
    router.ahb(True, 0x50800 + 4 * 7, m.reverse_entry(0x1, 4, 4))
    router.ahb(True, 0x01400 + 4 * 2, 0x2ABCDEF0)
    router.ahb(True, 0x00100, 1)
    idle = [m.end_forward(), m.end_reverse()]
    words = [idle, [m.spike_in(5), m.end_forward(), m.post_in(7), m.end_reverse()], idle, idle]
    result = router.run_step(words, [m.link_marker()])
    assert result.out[0][1] == [m.spike_out(1, 9), m.header_out(1, 7, 4, 4, 0)]
    assert result.out[1][1] == [m.spike_out(1, 9)]
    assert result.link[1] == [0x2ABCDEF0]
    # group 9 is the odd half of word 4, incremented once in step 0
    assert result.writeback[0] == [m.writeback(0, 0, False, 256, 0), m.writeback(0, 1, True, 0, 0)]
    assert router.parts[1].fwd_count == 1 and router.parts[1].rev_count == 1


def test_malformed_words_counted_in_either_phase():
    router = m.Router()
    idle = [m.end_forward(), m.end_reverse()]
    words = [[0xC0000001, m.end_forward(), 0xFFFFFFFF, m.end_reverse()], idle, idle, idle]
    router.run_step(words)
    assert router.parts[0].word_err == 2
    assert router.parts[0].fwd_count == 0 and router.parts[0].rev_count == 0


def test_word_out_of_order_blocks_the_step():
    forward, reverse = m.cluster_phases([m.spike_in(1), 0xC0000000, m.end_forward(), m.post_in(2), m.end_reverse()])
    assert forward == [m.spike_in(1), 0xC0000000]
    assert reverse == [m.post_in(2)]
    for words in ([m.post_in(2), m.end_forward(), m.end_reverse()],
                  [m.end_reverse(), m.end_forward()],
                  [m.end_forward(), m.spike_in(1), m.end_reverse()],
                  [m.spike_in(1), m.end_forward()]):
        try:
            m.cluster_phases(words)
        except m.StepBlocked:
            continue
        raise AssertionError("%s did not block" % [hex(word) for word in words])


def test_link_input_between_steps():
    router = m.Router()
    idle = [[m.end_forward(), m.end_reverse()]] * 4
    early = [0x00000003, m.link_marker()]
    # disabled and nothing pending: every word is dropped
    assert router.link_idle(early) == []
    # an enable written but not yet in use closes the input
    router.ahb(True, 0x00100, 1)
    assert router.link_idle(early) == early
    router.ahb(True, 0x01000 + 4 * 3, m.inbound_entry(0x2, 77))
    result = router.run_step(idle, early)
    assert result.out[1][m.LINK_SOURCE] == [m.spike_out(m.LINK_SOURCE, 77)]
    # a disable written during an enabled step keeps the input closed until the next step
    router.ahb(True, 0x00100, 0)
    assert router.link_idle(early) == early
    result = router.run_step(idle, early)
    assert result.out[1][m.LINK_SOURCE] == [] and not result.link_marker
    assert router.link_idle(early) == []


def test_enabled_link_needs_the_remote_marker():
    router = m.Router()
    router.ahb(True, 0x00100, 1)
    idle = [[m.end_forward(), m.end_reverse()]] * 4
    try:
        router.run_step(idle, [])
    except m.StepBlocked:
        return
    raise AssertionError("an enabled step ended without the remote marker")
