import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cre_model as model
from cre_model import CaseError, Engine, Lookup


def valid_row(values):
    return [value | 8 for value in values]


def miss(set_index, conn, conn_class=0, length=0):
    return model.operation(model.LOOKUP, model.lookup_word(set_index, 0, 0, conn, conn_class, length))


def pin(set_index, way, on=1):
    return model.operation(model.DMA, model.dma_word(set_index, way, on))


# ESTIMATOR
def test_estimate_location():
    assert model.estimate_location(0x123456) == (1, 0x5D, 1, 0x12)


def test_reuse_filter():
    assert model.reuse_step(248, 0) == 186
    assert model.reuse_step(186, 3) == 146
    assert model.reuse_step(0, 31) == 62
    assert model.reuse_step(255, 31) == 253
    assert model.reuse_step(3, 0) == 2
    assert model.reuse_step(1, 0) == 1


def test_traffic_filter():
    assert model.traffic_step(0, 127) == 32
    assert model.traffic_step(32, 127) == 60
    assert model.traffic_step(255, 0) == 223
    assert model.traffic_step(5, 0) == 4
    assert model.traffic_step(4, 0) == 4


def test_epoch_distance():
    assert model.epoch_distance(5, 5) == 0
    assert model.epoch_distance(40, 2) == 31
    assert model.epoch_distance(1, 255) == 2
    assert model.epoch_distance(0, 1) == 31


def test_word_lengths():
    reuse = [8 * distance - state + 2 for state in range(256) for distance in range(32)]
    traffic = [2 * length - state + 4 for state in range(256) for length in range(128)]
    assert min(reuse + traffic) == -253 and max(reuse + traffic) == 258
    for state in range(256):
        for distance in range(32):
            assert 0 <= state + (8 * distance - state + 2 >> 2) <= 255
        for length in range(128):
            assert 0 <= state + (2 * length - state + 4 >> 3) <= 255


def test_entry_update():
    engine = Engine()
    conn = 0x123456
    first = Lookup(0x011, 1, 0, conn, 0, 100)
    assert engine.estimate(conn, 100, 0) == (248, 200)
    assert engine.estimate(conn, 0, 3) == (192, 175)
    assert engine.estimates[1][0x5D][1] == model.pack_entry(0x12, 3, 192, 175)
    engine.lookup(first, [0], False)
    assert engine.estimates[1][0x5D][1] == model.pack_entry(0x12, 0, 206, 178)


def test_epoch_counts_earlier_lookups():
    engine = Engine()
    for number in range(65):
        engine.lookup(Lookup(0x011, 1, 0, model.connection(number, 1), 0, 0), [0], False)
    stamps = [model.unpack_entry(engine.estimates[number & 3][number >> 2][0])[1] for number in range(65)]
    assert stamps == [0] * 64 + [1]


# PREDICTOR AND SAMPLER
def test_signature_and_insertion():
    sig = model.signature(5, 186, 32)
    assert sig == 0x16E4
    assert model.predictor_location(sig) == (0, 0x72, 11)
    engine = Engine()
    assert engine.insertion(sig) == 6
    engine.train(sig, +1)
    assert engine.insertion(sig) == 4
    engine.train(sig, +1)
    engine.train(sig, +1)
    assert engine.insertion(sig) == 2
    engine.control = 5 << 2
    assert engine.insertion(sig) == 5


def test_sampler_training():
    engine = Engine()
    victim = engine.lookup(Lookup(0x010, 0, 0, 0x050203, 3, 20), [0], False)
    sig = model.signature(3, 248, 40)
    assert victim == model.victim_word(0x010, 0, 0, 6)
    assert engine.sampler[2][0] == 1 << 15 | sig
    engine.fill(0x010, 0, 1, 6)
    engine.lookup(Lookup(0x010, 1, 0, 0x050203, 0, 0), [0], False)
    assert engine.counter(sig) == 2
    assert engine.sampler[2][0] == 3 << 14 | sig


# VICTIM SELECTION
def test_victim_selection():
    row = valid_row([2, 5, 3, 5, 1, 0, 4, 2])
    assert model.choose_victim(row, 0, 6) == (1, valid_row([4, 7, 5, 7, 3, 2, 6, 4])[:1] + [0x26]
                                             + valid_row([5, 7, 3, 2, 6, 4]))
    assert model.choose_victim(row, 0b10, 6)[0] == 3
    way, aged = model.choose_victim(row, 0b1010, 6)
    assert way == 6
    assert aged == valid_row([5, 7, 6, 7, 4, 3]) + [0x26] + valid_row([5])
    assert model.choose_victim(row, 0xFF, 6) == (None, row)


def test_invalid_way_first():
    row = valid_row([2, 5, 3, 5, 1, 0, 4, 2])
    row[2] = 0x07
    row[4] = 0x27
    assert model.choose_victim(row, 0, 3) == (2, row[:2] + [0x23] + row[3:])
    assert model.choose_victim(row, 0b100, 3)[0] == 1


def test_hit_byte():
    byte = 0x0D
    for hits in (1, 2, 3, 3):
        byte = model.hit_byte(byte)
        assert byte == 0x18 | hits << 6


def test_victim_word():
    assert model.victim_word(0x1A5, 3, 0, 6) == 0xC7A5


# STREAM RULES
def test_protection_edge():
    for gap, way in ((2, 1), (3, 0)):
        result = model.run([miss(0x011, 0x010203), model.idle(gap), pin(0x011, 0), 0])
        assert result.victims == [model.victim_word(0x011, way, 0, 6)]


def test_release_inside_window_is_rejected():
    stream = [pin(0x011, 0), model.idle(8), miss(0x011, 0x010203), model.idle(1), pin(0x011, 0, 0), 0]
    try:
        model.run(stream)
    except CaseError:
        return
    raise AssertionError("an unpin two edges after a miss that it decides was accepted")


def test_sustained_bank_pattern_is_rejected():
    stream = []
    for number in range(60):
        bank = 1 if number % 3 == 2 else 0
        conn = model.connection(number << 2 | bank, 1)
        stream.append(model.operation(model.LOOKUP, model.lookup_word(0x011, 1, 0, conn, 0, 0)))
    try:
        model.run(stream + [0])
    except CaseError:
        return
    raise AssertionError("two lookups in three on one estimate bank were accepted")


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {type(error).__name__} {error}")
    sys.exit(1 if failures else 0)
