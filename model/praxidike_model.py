#!/usr/bin/env python3
import random
import sys
from dataclasses import dataclass, field
from fractions import Fraction

CHIPS = 16
TAPS = 16
SAMPLES = 31
OFF_SAMPLES = 15
OFF_OFFSET = 16
ANTENNAS = 8
CARRIERS = 2
USERS_MAX = 16
BAND_WORDS = 512
EXPONENT_MAX = 17
MAIN = 0
OFF = 1

REG_ID = 0x00
REG_STATUS = 0x01
REG_DROPS = 0x02
REG_USERS = 0x03
REG_SCRAM = (0x04, 0x05)
REG_CHAN = (0x10, 0x18)
ID_VALUE = 0x50534D47
FRAME_BYTES = 7
COMMAND_WRITE = 0x80
COMMAND_READ = 0x00

# cycle estimate constants, not a timing model of the rtl
ACCEPT_DELAY = 1
CONVOLVER_FIXED = 34
STAGER_LOAD = 33
LANE_DRAIN = 8
READOUT_FIXED = 10


@dataclass
class CarrierConfig:
    users: int = 1
    scrambling: list = field(default_factory=lambda: [0] * CHIPS)
    channelization: list = field(default_factory=lambda: [0] * USERS_MAX)


# fixed point

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return to_signed(value, 32)


def rne_shift(value, shift):
    shifted = value >> shift
    if shift == 0:
        return shifted
    round_bit = (value >> (shift - 1)) & 1
    sticky = (value & ((1 << (shift - 1)) - 1)) != 0
    if round_bit and (sticky or (shifted & 1)):
        shifted += 1
    return shifted


def rne_reference(value, shift):
    return round(Fraction(value, 1 << shift))


def sat12(value):
    return max(-2048, min(2047, value))


# codes

def composite_chips(scrambling, channelization):
    return [(scrambling[q] + 2 * ((channelization >> q) & 1)) % 4 for q in range(CHIPS)]


def rotate(sample, power):
    real, imag = sample
    for _ in range(power % 4):
        real, imag = -imag, real
    return real, imag


# convolver

def convolve(taps, chips):
    combined = []
    for n in range(SAMPLES):
        real = 0
        imag = 0
        for q in range(CHIPS):
            if 0 <= n - q < TAPS:
                term = rotate(taps[n - q], chips[q])
                real += term[0]
                imag += term[1]
        assert -32768 <= real <= 32768 and -32768 <= imag <= 32768
        combined.append((real, imag))
    return combined


def scale(sample):
    return sat12(rne_shift(sample[0], 4)), sat12(rne_shift(sample[1], 4))


def response(taps, chips):
    return [scale(sample) for sample in convolve(taps, chips)]


def carrier_responses(taps, config):
    return [response(taps, composite_chips(config.scrambling, config.channelization[k]))
            for k in range(config.users)]


# band

def band_address(block, i, j):
    return (block << 8) | (i << 4) | j


def conj_product(x, y):
    return x[0] * y[0] + x[1] * y[1], x[0] * y[1] - x[1] * y[0]


def element(x_samples, y_samples):
    real = 0
    imag = 0
    for x, y in zip(x_samples, y_samples):
        product = conj_product(x, y)
        real += product[0]
        imag += product[1]
    return real, imag


def antenna_band(responses):
    users = len(responses)
    partial = {}
    for i in range(users):
        for j in range(i, users):
            partial[band_address(MAIN, i, j)] = element(responses[i], responses[j])
    for i in range(users):
        for j in range(users):
            partial[band_address(OFF, i, j)] = element(
                responses[i][OFF_OFFSET:OFF_OFFSET + OFF_SAMPLES], responses[j][:OFF_SAMPLES])
    return partial


def cleared_band():
    return [(0, 0)] * BAND_WORDS


def accumulate(memory, partial):
    for address, (real, imag) in partial.items():
        old_real, old_imag = memory[address]
        new_real = old_real + real
        new_imag = old_imag + imag
        if not (-(1 << 31) <= new_real < (1 << 31) and -(1 << 31) <= new_imag < (1 << 31)):
            raise OverflowError(f"band word {address:03x} leaves 32 bits")
        memory[address] = (wrap32(new_real), wrap32(new_imag))


def accumulate_carrier(memory, estimates, config):
    for antenna in sorted(estimates):
        accumulate(memory, antenna_band(carrier_responses(estimates[antenna], config)))


# block floating point

def block_elements(block, users):
    if block == MAIN:
        return [(i, j) for i in range(users) for j in range(i, users)]
    return [(i, j) for i in range(users) for j in range(users)]


def block_exponent(largest, smallest):
    for shift in range(EXPONENT_MAX + 1):
        if rne_shift(largest, shift) <= 32767 and rne_shift(smallest, shift) >= -32768:
            return shift
    raise ValueError(f"no exponent fits max {largest} min {smallest}")


def element_beat(sample, shift):
    real = rne_shift(sample[0], shift)
    imag = rne_shift(sample[1], shift)
    assert -32768 <= real <= 32767 and -32768 <= imag <= 32767
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def readout(memory, carrier, users):
    beats = []
    for block in (MAIN, OFF):
        elements = block_elements(block, users)
        values = [memory[band_address(block, i, j)] for i, j in elements]
        parts = [part for value in values for part in value]
        shift = block_exponent(max(parts), min(parts))
        tuser = (carrier << 2) | (block << 1)
        beats.append((shift, tuser | 1, 0))
        for index, value in enumerate(values):
            beats.append((element_beat(value, shift), tuser, int(index == len(values) - 1)))

        # read-clear
        for i, j in elements:
            memory[band_address(block, i, j)] = (0, 0)
    return beats


def beat_count(users):
    return users * (users + 1) // 2 + users * users + 2


def run_slot(work, memory=None):
    if memory is None:
        memory = cleared_band()
    beats = []
    for carrier, config, estimates in work:
        assert sorted(estimates) == list(range(ANTENNAS))
        accumulate_carrier(memory, estimates, config)
        beats += readout(memory, carrier, config.users)
    assert all(word == (0, 0) for word in memory)
    return beats


# input beats

def input_beats(carrier, antenna, taps):
    beats = []
    for tap, (real, imag) in enumerate(taps):
        tdata = ((real & 0xFFF) << 12) | (imag & 0xFFF)
        beats.append((tdata, (carrier << 3) | antenna, int(tap == TAPS - 1)))
    return beats


# lane schedule

def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def column_slots(users, lanes, column):
    slots = []
    for slot in range(column // lanes + 1):
        rows = [slot * lanes + lane for lane in range(lanes)]
        slots.append(("main", SAMPLES, [row if row <= column else None for row in rows]))
    for slot in range(ceil_div(users, lanes)):
        rows = [slot * lanes + lane for lane in range(lanes)]
        slots.append(("off", OFF_SAMPLES, [row if row < users else None for row in rows]))
    return slots


def antenna_schedule(users, lanes):
    return [column_slots(users, lanes, column) for column in range(users)]


def lane_cycles(users, lanes):
    off_slots = ceil_div(users, lanes)
    return sum(SAMPLES * (column // lanes + 1) + OFF_SAMPLES * off_slots for column in range(users))


def convolver_cycles(users):
    return SAMPLES * users + CONVOLVER_FIXED


def estimate(users_by_carrier, lanes=4):
    # the input runs one antenna ahead of the lanes, so block n is taken after the lanes start n - 1
    arrival = TAPS + ACCEPT_DELAY
    convolver_end = 0
    lane_start = 0
    lane_end = 0
    readout_end = 0
    for carrier, users in enumerate(users_by_carrier):
        for antenna in range(ANTENNAS):
            if carrier or antenna:
                arrival = lane_start + ACCEPT_DELAY + TAPS
            convolver_start = max(arrival + 1, convolver_end, lane_start)
            convolver_end = convolver_start + convolver_cycles(users)
            lane_start = max(lane_end, convolver_end + STAGER_LOAD)
            lane_end = lane_start + lane_cycles(users, lanes)
        readout_start = max(lane_end + LANE_DRAIN, readout_end)
        readout_end = readout_start + beat_count(users) + READOUT_FIXED
    return readout_end, readout_end - arrival


# register ring

def register_image(carriers):
    image = {REG_USERS: (carriers[0].users - 1) | ((carriers[1].users - 1) << 8)}
    for carrier, config in enumerate(carriers):
        image[REG_SCRAM[carrier]] = sum((config.scrambling[q] & 3) << (2 * q) for q in range(CHIPS))
        codes = list(config.channelization) + [0] * (USERS_MAX - len(config.channelization))
        for word in range(USERS_MAX // 2):
            image[REG_CHAN[carrier] + word] = (codes[2 * word] & 0xFFFF) | ((codes[2 * word + 1] & 0xFFFF) << 16)
    return image


def register_read(image, address):
    if address == REG_ID:
        return ID_VALUE
    if address in (REG_STATUS, REG_DROPS):
        raise ValueError("status and drop counters depend on history")
    return image.get(address, 0)


def write_frame(address, data, hops=0):
    return [hops & 0xFF, COMMAND_WRITE, address & 0xFF] + list((data & 0xFFFFFFFF).to_bytes(4, "big"))


def read_frame(address, hops=0):
    return [hops & 0xFF, COMMAND_READ, address & 0xFF, 0, 0, 0, 0]


def forwarded_frame(frame, busy=False, read_data=0):
    output = list(frame)
    output[0] = (frame[0] - 1) & 0xFF
    if frame[0] == 0:
        output[1] = (frame[1] & 0xFE) | int(busy)
        if not frame[1] & COMMAND_WRITE:
            output[3:7] = list((read_data & 0xFFFFFFFF).to_bytes(4, "big"))
    return output


# self test

def single_tap_work(carrier, tap, value):
    config = CarrierConfig(users=1)
    estimates = {}
    for antenna in range(ANTENNAS):
        taps = [(0, 0)] * TAPS
        taps[tap] = value
        estimates[antenna] = taps
    return carrier, config, estimates


def selftest():
    failures = []

    def check(name, condition):
        print(("pass " if condition else "FAIL ") + name)
        if not condition:
            failures.append(name)

    # rounding against exact fractions
    generator = random.Random(7)
    values = list(range(-300, 301)) + [generator.getrandbits(32) - (1 << 31) for _ in range(2000)]
    check("rne against exact fractions",
          all(rne_shift(x, s) == rne_reference(x, s) for x in values for s in range(EXPONENT_MAX + 1)))
    check("rne ties", [rne_shift(x, 4) for x in (40, 56, 24, -40, -56, -24, 8, -8)] == [2, 4, 2, -2, -4, -2, 0, 0])

    # scaling to 12 bits
    scaled = [scale((x, -x))[0] for x in (32768, -32768, 32760, 32759, 32752, 40, 56)]
    check("scale and saturate", scaled == [2047, -2048, 2047, 2047, 2047, 2, 4])

    # convolver full scale, both signs
    taps = [(-2048, -2048)] * TAPS
    cases = [([0] * CHIPS, 0x0000, (-32768, -32768), (-2048, -2048)),
             ([0] * CHIPS, 0xFFFF, (32768, 32768), (2047, 2047)),
             ([1] * CHIPS, 0x0000, (32768, -32768), (2047, -2048)),
             ([3] * CHIPS, 0x0000, (-32768, 32768), (-2048, 2047))]
    for scrambling, channelization, exact, rounded in cases:
        chips = composite_chips(scrambling, channelization)
        check(f"convolver full scale s{scrambling[0]} ch{channelization:04x}",
              convolve(taps, chips)[15] == exact and response(taps, chips)[15] == rounded)
    check("rotation by j", [rotate((3, 5), power) for power in range(4)] == [(3, 5), (-5, 3), (-3, -5), (5, -3)])
    check("composite chip", composite_chips([1, 2, 3, 0] * 4, 0x0005)[:4] == [3, 2, 1, 0])

    # one user, one tap: b = (3, -4) on 16 samples, 8 antennas
    beats = run_slot([single_tap_work(0, 3, (48, -64)), single_tap_work(1, 0, (40, -24))])
    expected = [(0, 0b001, 0), (3200 << 16, 0b000, 1), (0, 0b011, 0), (0, 0b010, 1),
                (0, 0b101, 0), (1024 << 16, 0b100, 1), (0, 0b111, 0), (0, 0b110, 1)]
    check("K = 1 single tap", beats == expected)

    # taps 0 and 15 overlap at n = 15 and give an off-diagonal term
    taps = [(0, 0)] * TAPS
    taps[0] = (16, 0)
    taps[15] = (32, 0)
    estimates = {antenna: taps for antenna in range(ANTENNAS)}
    beats = run_slot([(0, CarrierConfig(users=1), estimates)])
    check("K = 1 two taps", beats == [(0, 1, 0), (672 << 16, 0, 1), (0, 3, 0), (240 << 16, 2, 1)])

    # exponent boundaries
    boundaries = [((32767, 0), 0), ((32768, 0), 1), ((65533, 0), 1), ((65535, 0), 2),
                  ((0, -32768), 0), ((0, -65536), 1), ((0, -65537), 1), ((0, -65538), 2)]
    for (largest, smallest), shift in boundaries:
        check(f"exponent max {largest} min {smallest}", block_exponent(largest, smallest) == shift)
    check("mantissas at boundaries",
          [rne_shift(65533, 1), rne_shift(65535, 2), rne_shift(-65537, 1), rne_shift(-65538, 2)]
          == [32766, 16384, -32768, -16384])
    memory = cleared_band()
    memory[band_address(MAIN, 0, 0)] = (65535, -65537)
    memory[band_address(OFF, 0, 0)] = (-32768, 32767)
    beats = readout(memory, 1, 1)
    check("readout at rounding boundary",
          beats == [(2, 0b101, 0), (0x4000C000, 0b100, 1), (0, 0b111, 0), (0x80007FFF, 0b110, 1)])

    # accumulation at full scale
    corner = [(-2048, -2048)] * SAMPLES
    mixed = [(-2048, 2047)] * SAMPLES
    memory = cleared_band()
    try:
        for _ in range(ANTENNAS):
            accumulate(memory, antenna_band([corner, mixed] * 8))
        overflow = False
    except OverflowError:
        overflow = True
    diagonal = memory[band_address(MAIN, 0, 0)]
    cross = memory[band_address(MAIN, 0, 1)]
    check("full-scale accumulation in 32 bits",
          not overflow and diagonal == (2 * 2048 * 2048 * SAMPLES * ANTENNAS, 0)
          and cross[1] == -2048 * 4095 * SAMPLES * ANTENNAS)
    parts = [part for word in memory for part in word]
    check("full-scale exponent", block_exponent(max(parts), min(parts)) == 16)
    try:
        accumulate(memory, {band_address(MAIN, 0, 0): (1 << 28, 0)})
        trapped = False
    except OverflowError:
        trapped = True
    check("overflow is trapped", trapped)

    # beat counts and read-clear
    generator = random.Random(11)
    counts_ok = True
    for users in range(1, USERS_MAX + 1, 5):
        config = CarrierConfig(users=users, scrambling=[generator.getrandbits(2) for _ in range(CHIPS)],
                               channelization=[generator.getrandbits(16) for _ in range(USERS_MAX)])
        estimates = {antenna: [(to_signed(generator.getrandbits(12), 12), to_signed(generator.getrandbits(12), 12))
                               for _ in range(TAPS)] for antenna in range(ANTENNAS)}
        counts_ok &= len(run_slot([(0, config, estimates)])) == beat_count(users)
    check("beat count and read-clear", counts_ok)

    # schedule
    check("C(16) at 4 lanes is 2200", lane_cycles(16, 4) == 2200)
    slots = [slot for column in antenna_schedule(16, 4) for slot in column]
    check("40 main and 64 off slots", [kind for kind, _, _ in slots].count("main") == 40
          and [kind for kind, _, _ in slots].count("off") == 64)
    schedule_ok = True
    for lanes in (4, 5, 6):
        for users in range(1, USERS_MAX + 1):
            seen = []
            cycles = 0
            for column, column_list in enumerate(antenna_schedule(users, lanes)):
                for kind, length, rows in column_list:
                    cycles += length
                    for lane, row in enumerate(rows):
                        if row is not None:
                            schedule_ok &= row % lanes == lane
                            seen.append((kind, row, column))
            wanted = [("main", i, j) for i, j in block_elements(MAIN, users)]
            wanted += [("off", i, j) for i, j in block_elements(OFF, users)]
            schedule_ok &= sorted(seen) == sorted(wanted) and cycles == lane_cycles(users, lanes)
    check("schedule covers every element once", schedule_ok)

    # registers and frames
    config0 = CarrierConfig(users=16, scrambling=[q % 4 for q in range(CHIPS)],
                            channelization=[0x1000 + k for k in range(USERS_MAX)])
    config1 = CarrierConfig(users=3, scrambling=[3] * CHIPS, channelization=[0xFFFF, 0x0001, 0x8000])
    image = register_image([config0, config1])
    check("register image",
          image[REG_USERS] == 0x20F and image[0x04] == 0xE4E4E4E4 and image[0x05] == 0xFFFFFFFF
          and image[0x10] == 0x10011000 and image[0x17] == 0x100F100E
          and image[0x18] == 0x0001FFFF and image[0x19] == 0x00008000 and len(image) == 19)
    check("register reads", register_read(image, REG_ID) == ID_VALUE and register_read(image, 0x30) == 0
          and register_read(image, 0x05) == 0xFFFFFFFF)
    check("write frame", write_frame(0x1F, 0x12345678, 2) == [2, 0x80, 0x1F, 0x12, 0x34, 0x56, 0x78])
    check("forwarded frames",
          forwarded_frame(read_frame(0x04), busy=True, read_data=0xCAFE0001) == [0xFF, 0x01, 0x04, 0xCA, 0xFE, 0x00, 0x01]
          and forwarded_frame(write_frame(0x03, 0x0F0F)) == [0xFF, 0x80, 0x03, 0, 0, 0x0F, 0x0F]
          and forwarded_frame(read_frame(0x04, 3), read_data=5) == [2, 0x00, 0x04, 0, 0, 0, 0])

    print(f"{len(failures)} failures")
    return 1 if failures else 0


def print_schedule():
    print("K " + " ".join(f"{'LANES ' + str(lanes):>9}" for lanes in (4, 5, 6)))
    for users in range(1, USERS_MAX + 1):
        print(f"{users:<2}" + " ".join(f"{lane_cycles(users, lanes):>9}" for lanes in (4, 5, 6)))


def print_slots(users, lanes):
    for column, slots in enumerate(antenna_schedule(users, lanes)):
        text = " ".join(f"{kind}[{','.join('-' if row is None else str(row) for row in rows)}]"
                        for kind, _, rows in slots)
        print(f"column {column:2}: {text}")
    print(f"cycles {lane_cycles(users, lanes)}")


def main(arguments):
    command = arguments[0] if arguments else "selftest"
    if command == "selftest":
        return selftest()
    if command == "schedule":
        print_schedule()
        return 0
    if command == "slots" and len(arguments) == 3:
        print_slots(int(arguments[1]), int(arguments[2]))
        return 0
    if command == "estimate" and len(arguments) in (3, 4):
        lanes = int(arguments[3]) if len(arguments) == 4 else 4
        slot, tail = estimate([int(arguments[1]), int(arguments[2])], lanes)
        print(f"slot_cycles {slot}\ntail_cycles {tail}")
        return 0
    print("usage: praxidike_model.py selftest | schedule | slots K LANES | estimate K0 K1 [LANES]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
