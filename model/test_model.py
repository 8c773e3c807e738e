#!/usr/bin/env python3
# Majuro-ADT reference model self-check

import sys

import majuro_model as mm


def running_model(**registers):
    model = mm.MajuroModel()
    for address, data in registers.get("writes", []):
        assert model.write(address, data) == mm.OK
    assert model.write(mm.CONTROL, 1) == mm.OK
    return model


def strobes(cycles, filled=False, orbit=()):
    return [mm.Record(cycle, True, filled, cycle in orbit) for cycle in cycles]


def crossings(model):
    return [(cycle, number) for cycle, kind, number in model.frame_log]


def test_normalizer():
    assert mm.normalize_field(100, 20, 2) == 20
    assert mm.normalize_field(255, 128, 1) == 63
    assert mm.normalize_field(-3, 0, 1) == -2
    assert mm.normalize_field(100, 101, 0) == -1
    assert mm.normalize_field(4095, -4096, 0) == 127
    assert mm.normalize_field(-256, 4095, 0) == -128
    assert mm.normalize_field(0, 4095, 15) == -1
    assert mm.normalize_field(4095, -4096, 15) == 0
    assert mm.normalize_field(1, 2048, 4) == -128
    assert mm.normalize_field(-1095 + 4095, 4095, 4) == -69

    # Field layout and the feature index of beat 2, slot 1
    word = mm.pack_object(4095, -256, 255)
    assert word == 0x1FF00FFF
    assert mm.unpack_object(word) == (4095, -256, 255)
    norm = [(0, 0)] * 48
    norm[27] = (10, 1)
    beat = mm.pack_beat([(0, -5, 9), (31, -7, 200), (0, 0, 0), (0, 0, 0)])
    features = mm.normalize([None, None, beat, None], norm)
    assert features[27:30] == [10, -7, 127]
    assert features[24:27] == [0, 0, 0]
    assert sum(1 for value in features if value) == 3


def test_requantizer():
    assert mm.requantize(5, 1, False) == 3
    assert mm.requantize(-5, 1, False) == -2
    assert mm.requantize(6, 2, False) == 2
    assert mm.requantize(-6, 2, False) == -1
    assert mm.requantize(-7, 2, False) == -2
    assert mm.requantize(7, 0, False) == 7
    assert mm.requantize(-300, 0, False) == -128
    assert mm.requantize(300, 0, False) == 127
    assert mm.requantize(-5, 1, True) == 0
    assert mm.requantize(-300, 0, True) == 0
    assert mm.requantize(819199, 23, False) == 0
    assert mm.requantize(-819200, 23, False) == 0
    assert mm.requantize(-(1 << 22), 23, False) == 0
    assert mm.requantize(-(1 << 22) - 1, 23, False) == -1


def test_layer():
    outputs, sums = mm.layer([[3, -2, 1], [127, 127, -128]], [10, -32768],
                             [4, 5, -6], 2, relu=True)
    assert sums == [-4, 1911]
    assert outputs == [2, 0]
    outputs, _ = mm.layer([[127, 127, -128]], [-32768], [4, 5, -6], 2, relu=False)
    assert outputs == [-128]

    # Accumulators at both ends
    outputs, sums = mm.layer([[-128] * 48, [127] * 48], [32767, -32768],
                             [-128] * 48, 0, relu=True)
    assert sums == [786432, -780288]
    assert outputs == [127, 0]
    outputs, sums = mm.layer([[-128] * 16], [-32768], [127] * 16, 1, relu=False)
    assert sums == [-260096] and outputs == [-128]

    # Weight byte of layer 1, neuron 21, input 35 in slot 3
    model = mm.MajuroModel()
    address = mm.WEIGHT_BASE + 256 * 5 + 32 * 3 + 16
    assert model.write(address, 0xF9 << 24) == mm.OK
    assert mm.unpack_layer(model.sram, 3, 0)[21][35] == -7
    assert model.write(mm.WEIGHT_BASE + 256 * 2 + 32 * 3 + 18 + 3 + 1, 0x80) == mm.OK
    assert mm.unpack_layer(model.sram, 3, 1)[10][8] == -128
    assert model.write(mm.WEIGHT_BASE + 256 * 7 + 32 * 3 + 25, 0x7F << 56) == mm.OK
    assert mm.unpack_layer(model.sram, 3, 2)[7][15] == 127
    matrices = [[[(n * 7 + i) % 256 - 128 for i in range(size)] for n in range(outputs)]
                for size, outputs in ((48, 24), (24, 16), (16, 8))]
    for (column, offset), word in mm.pack_model(matrices).items():
        model.sram[column][32 * 6 + offset] = word
    assert [mm.unpack_layer(model.sram, 6, k) for k in range(3)] == matrices


def test_score_and_prescale():
    assert mm.score([1, -1, 0, 0, 0, 0, 0, 0]) == 2
    assert mm.score([-128] * 8) == 131072
    assert mm.score([127, -128, 3, 0, 0, 0, 0, 0]) == 16129 + 16384 + 9

    model = mm.MajuroModel()
    for bit, value in enumerate((0, 1, 2, 3, 65535, 2, 1, 1)):
        assert model.write(mm.PRESCALE_BASE + bit, value) == mm.OK
    bits = [model.prescale_bits([True] * 8) for _ in range(6)]
    assert [value & 1 for value in bits] == [0] * 6
    assert [value >> 1 & 1 for value in bits] == [1] * 6
    assert [value >> 2 & 1 for value in bits] == [0, 1, 0, 1, 0, 1]
    assert [value >> 3 & 1 for value in bits] == [0, 0, 1, 0, 0, 1]
    assert [value >> 4 & 1 for value in bits] == [0] * 6
    assert model.counter[4] == 6

    # Failing events leave the counter alone, and a write clears it
    assert model.prescale_bits([False] * 8) == 0
    assert model.counter[:6] == [0, 0, 0, 0, 6, 0]
    pattern = [model.prescale_bits([True] * 8) >> 5 & 1,
               model.prescale_bits([False] * 8) >> 5 & 1,
               model.prescale_bits([True] * 8) >> 5 & 1]
    assert pattern == [0, 0, 1]
    model.prescale_bits([True] * 8)
    assert model.counter[5] == 1
    assert model.write(mm.PRESCALE_BASE + 5, 2) == mm.OK
    assert model.counter[5] == 0 and model.counter[4] == 9
    assert model.prescale_bits([True] * 8) >> 5 & 1 == 0

    # The comparison is strict
    for bit, value in enumerate((100, 99, 0, 262143, 65535, 1, 2, 131071)):
        assert model.write(mm.THRESHOLD_BASE + bit, value) == mm.OK
    model.model_slot = 0
    model.write(mm.BIAS_BASE + 40, 10)
    inference = model.infer([None] * 4)
    assert inference.latents == [10, 0, 0, 0, 0, 0, 0, 0]
    assert inference.score == 100
    assert inference.passing == [False, True, True, False, False, True, True, False]


def test_network():
    model = mm.MajuroModel()
    writes = [(mm.MODEL_SLOT, 2), (mm.SHIFTS, 0x10001),
              (mm.BIAS_BASE + 9, 3), (mm.BIAS_BASE + 36, 0xFFFB), (mm.BIAS_BASE + 46, 1),
              (mm.WEIGHT_BASE + 256 * 1 + 70, 0x02),
              (mm.WEIGHT_BASE + 256 * 4 + 86, 0x03 << 8),
              (mm.WEIGHT_BASE + 256 * 6 + 89, 0xFE << 32),
              (mm.WEIGHT_BASE + 256 * 1 + 6, 0x7F)]
    for address, data in writes:
        assert model.write(address, data) == mm.OK

    # Muon 0 pT 20 runs through neurons 9, 12 and latent 6 of slot 2
    beat = mm.pack_beat([(20, 0, 0), (0, 0, 0), (0, 0, 0), (0, 0, 0)])
    inference = model.infer([beat, None, None, None])
    assert inference.features[0] == 20
    assert inference.activations[0][9] == 22
    assert inference.activations[1][12] == 61
    assert inference.latents == [0, 0, 0, 0, 0, 0, -60, 0]
    assert inference.score == 3600


def test_crossing_numbers():
    # On time, missing, late at frame cycle 5, early at 20
    model = running_model()
    outputs = mm.simulate(model, strobes((0, 28, 61, 89, 117, 137, 165)), 236)
    assert crossings(model) == [(0, 0), (28, 1), (56, 2), (61, 2), (89, 3),
                                (117, 4), (137, 5), (165, 6), (193, 7), (221, 8)]
    assert [(o.cycle, o.crossing) for o in outputs] == [(130, 2), (206, 5), (234, 6)]
    assert model.sticky == (mm.STROBE_MISSING | mm.STROBE_MISALIGNED
                            | mm.EVENTS_DROPPED)

    # Late window ends at frame cycle 13 of a wrap frame
    model = running_model()
    mm.simulate(model, strobes((0, 41, 69, 111)), 120)
    assert crossings(model) == [(0, 0), (28, 1), (41, 1), (69, 2), (97, 3), (111, 4)]

    # A strobe early in a strobe frame counts on
    model = running_model()
    mm.simulate(model, strobes((0, 1, 29)), 40)
    assert crossings(model) == [(0, 0), (1, 1), (29, 2)]

    # Events that finish within two cycles of the strobe survive it
    model = running_model()
    outputs = mm.simulate(model, strobes((0, 28, 56, 66)), 140)
    assert [o.event.start for o in outputs] == [66]
    model = running_model()
    outputs = mm.simulate(model, strobes((0, 28, 56, 67)), 140)
    assert [o.event.start for o in outputs] == [0, 67]
    assert [o.cycle for o in outputs] == [69, 136]

    # Counter wraps from 3563 to 0 after a marker
    offset = [(mm.CROSSING_OFFSET, 3562)]
    model = running_model(writes=offset)
    mm.simulate(model, strobes((0, 28, 56, 84, 112), orbit=(28,)), 120)
    assert [n for _, n in crossings(model)] == [0, 3562, 3563, 0, 1]
    assert model.sticky == mm.ORBIT_ERROR


def test_dropped_and_empty_events():
    writes = [(mm.BIAS_BASE + 40, 1), (mm.PRESCALE_BASE, 2)]
    model = running_model(writes=writes)
    records = [mm.Record(cycle, True, cycle != 94) for cycle in (0, 28, 56, 66, 94, 122, 150)]
    outputs = mm.simulate(model, records, 220)
    assert [(o.cycle, o.score, o.algo) for o in outputs] == [
        (135, 1, 0), (163, 0, 0), (191, 1, 1), (219, 1, 0)]
    assert model.counter[0] == 1


def test_orbit_markers():
    offset = [(mm.CROSSING_OFFSET, 3)]

    # Marker where the counter takes the offset anyway
    model = running_model(writes=offset)
    mm.simulate(model, strobes(range(0, 140, 28), orbit=(84,)), 140)
    assert [n for _, n in crossings(model)] == [0, 1, 2, 3, 4]
    assert model.sticky == 0

    # Marker one crossing late and one crossing early
    for marker, numbers in ((112, [0, 1, 2, 3, 3]), (56, [0, 1, 3, 4, 5])):
        model = running_model(writes=offset)
        mm.simulate(model, strobes(range(0, 140, 28), orbit=(marker,)), 140)
        assert [n for _, n in crossings(model)] == numbers
        assert model.sticky == mm.ORBIT_ERROR

    # First strobe loads the offset without an error
    model = running_model(writes=offset)
    mm.simulate(model, strobes((0, 28), orbit=(0,)), 30)
    assert [n for _, n in crossings(model)] == [3, 4]
    assert model.sticky == 0

    # Late strobe keeps its number and then compares it with the offset
    model = running_model(writes=offset)
    mm.simulate(model, strobes((0, 28, 56, 89), orbit=(89,)), 100)
    assert crossings(model) == [(0, 0), (28, 1), (56, 2), (84, 3), (89, 3)]
    assert not model.sticky & mm.ORBIT_ERROR
    model = running_model(writes=offset)
    mm.simulate(model, strobes((0, 28, 61), orbit=(61,)), 70)
    assert crossings(model) == [(0, 0), (28, 1), (56, 2), (61, 3)]
    assert model.sticky & mm.ORBIT_ERROR


def test_beats():
    model = running_model()
    beats = [mm.pack_beat([(k + 1, 0, 0)] * 4) for k in range(6)]

    # Beats at frame cycles 1 and 3 become beats 0 and 1, a late one is ignored
    records = [mm.Record(0, True, True, False, [(1, beats[0]), (3, beats[1]), (8, beats[2])]),
               mm.Record(28), mm.Record(56)]
    outputs = mm.simulate(model, records, 70)
    event = outputs[0].event
    assert event.beat_count == 2 and event.beats[:2] == beats[:2]
    assert outputs[0].inference.features[:4] == [1, 0, 0, 1]
    assert outputs[0].inference.features[12] == 2
    assert model.sticky == mm.BEAT_ERROR

    # The window closes after frame cycle 7
    model = running_model()
    records = [mm.Record(0, True, True, False, list(zip((0, 5, 6, 7), beats))),
               mm.Record(28), mm.Record(56)]
    outputs = mm.simulate(model, records, 70)
    assert outputs[0].event.beats == beats[:4] and model.sticky == 0

    # A fifth beat is ignored
    model = running_model()
    records = [mm.Record(0, True, True, False, list(zip(range(5), beats))),
               mm.Record(28, True, True, False, list(zip((0, 2, 4, 6), beats))),
               mm.Record(56), mm.Record(84)]
    outputs = mm.simulate(model, records, 98)
    assert outputs[0].event.beats == beats[:4]
    assert outputs[1].event.beats == beats[:4]
    assert model.sticky == mm.BEAT_ERROR

    # Full window gives no error, beats of an empty event are not used
    model = running_model()
    records = [mm.Record(0, True, True, False, list(zip(range(4), beats))),
               mm.Record(28, True, False, False, list(zip(range(4), beats[2:]))),
               mm.Record(56, True, False, False, []), mm.Record(84), mm.Record(112)]
    outputs = mm.simulate(model, records, 130)
    assert [(o.score, o.algo) for o in outputs[1:]] == [(0, 0), (0, 0)]
    assert model.sticky == 0

    # Beat in a wrap frame sets the error, a missing beat of a filled event too
    for records in ([mm.Record(0, True, False, False, []), mm.Record(28, False, beats=[(0, beats[0])])],
                    [mm.Record(0, True, True, False, list(zip(range(3), beats)))]):
        model = running_model()
        mm.simulate(model, records, 40)
        assert model.sticky & mm.BEAT_ERROR

    # Frames without an event ignore beats without an error
    model = mm.MajuroModel()
    outputs = mm.simulate(model, [mm.Record(0, True, True, False, [(9, beats[0])])], 20)
    assert outputs == [] and model.sticky == 0 and model.started


def test_registers():
    model = mm.MajuroModel()
    assert model.read(mm.ID) == (mm.OK, 0x4D414A55)
    assert model.read(mm.STATUS) == (mm.OK, mm.DRAINED)
    assert model.write(mm.SHIFTS, 0x1F0817) == mm.OK
    assert model.shifts == [23, 8, 23]
    assert model.write(mm.NORM_BASE + 5, 0x5_1000) == mm.OK
    assert model.norm[5] == (-4096, 5)
    assert model.write(mm.BIAS_BASE + 47, 0x8000) == mm.OK
    assert model.bias[5][7] == -32768
    assert model.write(mm.ID, 1) == mm.BAD_ADDRESS
    assert model.write(mm.BIAS_BASE + 48, 1) == mm.BAD_ADDRESS
    assert model.command(3, mm.CONTROL, 1)[0] == mm.BAD_COMMAND

    # Parameters are refused while running
    assert model.write(mm.CONTROL, 1) == mm.OK
    assert model.write(mm.THRESHOLD_BASE, 5) == mm.RUNNING
    assert model.read(mm.WEIGHT_BASE) == (mm.RUNNING, 0)
    assert model.write(mm.CONTROL, 0) == mm.OK
    assert model.write(mm.THRESHOLD_BASE, 5) == mm.OK

    # Sticky bits clear on a write of 1
    model.sticky = mm.STROBE_MISSING | mm.BEAT_ERROR
    assert model.write(mm.STATUS, mm.BEAT_ERROR | mm.DRAINED) == mm.OK
    assert model.sticky == mm.STROBE_MISSING


def test_core_reset_in_transfer():
    # A reset at or before the load edge: the write is carried out again
    model = mm.MajuroModel()
    result = model.command_with_core_reset(mm.COMMAND_WRITE, mm.THRESHOLD_BASE + 3, 0x2_0001, False)
    assert result == (mm.OK, 0x2_0001) and model.threshold[3] == 0x2_0001

    # After the load edge the reset clears the parameter for good
    result = model.command_with_core_reset(mm.COMMAND_WRITE, mm.THRESHOLD_BASE + 3, 0x1_0001, True)
    assert result == (mm.OK, 0x1_0001) and model.threshold[3] == 0

    # Weights are kept either way
    for after in (False, True):
        result = model.command_with_core_reset(mm.COMMAND_WRITE, mm.WEIGHT_BASE + 300, 0x1234, after)
        assert result == (mm.OK, 0x1234) and model.sram[1][44] == 0x1234

    # Refused while running, then carried out after the reset, which stops the engine
    assert model.write(mm.CONTROL, 1) == mm.OK
    result = model.command_with_core_reset(mm.COMMAND_WRITE, mm.PRESCALE_BASE, 7, False)
    assert result == (mm.OK, 7) and model.prescale[0] == 7 and model.run == 0
    assert model.write(mm.CONTROL, 1) == mm.OK
    result = model.command_with_core_reset(mm.COMMAND_READ, mm.WEIGHT_BASE + 300, 0, True)
    assert result == (mm.RUNNING, 0) and model.run == 0
    result = model.command_with_core_reset(mm.COMMAND_READ, mm.WEIGHT_BASE + 300, 0, False)
    assert result == (mm.OK, 0x1234)


def main():
    tests = [test_normalizer, test_requantizer, test_layer, test_network,
             test_score_and_prescale, test_crossing_numbers,
             test_dropped_and_empty_events, test_orbit_markers, test_beats,
             test_registers, test_core_reset_in_transfer]
    for test in tests:
        print(f"{test.__name__[5:]} ...", end=" ", flush=True)
        test()
        print("ok")
    print(f"PASS: {len(tests)} groups of model checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
