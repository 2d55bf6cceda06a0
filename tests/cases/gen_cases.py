#!/usr/bin/env python3
# the case folders beside this file are written by it: python3 tests/cases/gen_cases.py
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent.parent / "model"))

import praxidike_model as model

LANES = 4


def random_sample(generator):
    return model.to_signed(generator.getrandbits(12), 12), model.to_signed(generator.getrandbits(12), 12)


def random_carrier(generator, users):
    config = model.CarrierConfig(users=users,
                                 scrambling=[generator.getrandbits(2) for _ in range(model.CHIPS)],
                                 channelization=[generator.getrandbits(16) if k < users else 0
                                                 for k in range(model.USERS_MAX)])
    estimates = {antenna: [random_sample(generator) for _ in range(model.TAPS)]
                 for antenna in range(model.ANTENNAS)}
    return config, estimates


def random_case(seed, users_by_carrier):
    generator = random.Random(seed)
    return [random_carrier(generator, users) for users in users_by_carrier]


def single_tap_case():
    # tap values sit on rounding ties and at full scale
    values = [(40, -24), (56, -40), (-56, 24), (8, -8), (2047, -2048), (-2048, 2047), (1000, -1000), (16, 48)]
    carriers = []
    for carrier, (scrambling, channelization) in enumerate([(0, 0x0000), (1, 0xFFFF)]):
        config = model.CarrierConfig(users=1, scrambling=[scrambling] * model.CHIPS,
                                     channelization=[channelization] + [0] * (model.USERS_MAX - 1))
        estimates = {}
        for antenna in range(model.ANTENNAS):
            taps = [(0, 0)] * model.TAPS
            taps[(2 * antenna + carrier) % model.TAPS] = values[(antenna + 3 * carrier) % len(values)]
            estimates[antenna] = taps
        carriers.append((config, estimates))
    return carriers


def full_scale_case():
    # every chip of a user has one sign, so sample 15 sums 16 equal taps
    carriers = []
    for scrambling in (0, 1):
        config = model.CarrierConfig(users=2, scrambling=[scrambling] * model.CHIPS,
                                     channelization=[0x0000, 0xFFFF] + [0] * (model.USERS_MAX - 2))
        estimates = {antenna: [(-2048, -2048) if antenna < 4 else (-2048, 2047)] * model.TAPS
                     for antenna in range(model.ANTENNAS)}
        carriers.append((config, estimates))
    return carriers


CASES = {
    "k16_random": lambda: random_case(16016, [16, 16]),
    "k1_single_tap": single_tap_case,
    "mixed_k": lambda: random_case(5002, [5, 2]),
    "full_scale": full_scale_case,
}


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    return len(lines)


def write_case(name, carriers):
    folder = HERE / name
    folder.mkdir(exist_ok=True)
    configs = [config for config, _ in carriers]

    # register writes
    image = model.register_image(configs)
    config_lines = [f"{address:02x}{data:08x}" for address, data in sorted(image.items())]

    # input beats, carrier 0 then carrier 1
    chan_lines = []
    for carrier, (_, estimates) in enumerate(carriers):
        for antenna in range(model.ANTENNAS):
            for tdata, tuser, tlast in model.input_beats(carrier, antenna, estimates[antenna]):
                chan_lines.append(f"{(tuser << 28) | (tlast << 27) | tdata:08x}")

    # expected band
    work = [(carrier, config, estimates) for carrier, (config, estimates) in enumerate(carriers)]
    band_lines = [f"{(tuser << 33) | (tlast << 32) | tdata:09x}" for tdata, tuser, tlast in model.run_slot(work)]

    users = [config.users for config in configs]
    slot_cycles, tail_cycles = model.estimate(users, LANES)
    counts = [
        f"config_lines {write_lines(folder / 'config.hex', config_lines)}",
        f"chan_lines {write_lines(folder / 'chan.hex', chan_lines)}",
        f"band_lines {write_lines(folder / 'band.hex', band_lines)}",
        f"lanes {LANES}",
        f"lane_cycles {sum(model.ANTENNAS * model.lane_cycles(k, LANES) for k in users)}",
        f"slot_cycles_estimate {slot_cycles}",
        f"tail_cycles_estimate {tail_cycles}",
    ]
    write_lines(folder / "count.txt", counts)
    print(f"{name}: " + ", ".join(counts))


def main():
    for name, build in CASES.items():
        write_case(name, build())


if __name__ == "__main__":
    main()
