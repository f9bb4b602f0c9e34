# Orkney-AJ model tests

import math
import os
import random
import sys

# keep NumPy on one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import orkney_model as model

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print(f"PASS {name} {detail}")
    else:
        failed += 1
        print(f"FAIL {name} {detail}")
    sys.stdout.flush()


def natural_order(output):
    values = numpy.zeros(model.N, dtype=complex)
    for m, (re, im) in enumerate(output):
        values[model.bitrev7(m)] = complex(re, im)
    return values


def test_fft_forward(generator):
    worst = 0.0
    for trial in range(20):
        amplitude = generator.choice([100, 2000, 16000])
        re = [generator.randint(-amplitude, amplitude) for _ in range(model.N)]
        im = [generator.randint(-amplitude, amplitude) for _ in range(model.N)]
        result = natural_order(model.fft128(re, im, False)) * model.N
        reference = numpy.fft.fft(numpy.array(re) + 1j * numpy.array(im))
        worst = max(worst, numpy.max(numpy.abs(result - reference)) / model.N)
    check("fft forward against numpy", worst < 4.0, f"worst error {worst:.2f} LSB of the scaled output")


def test_fft_inverse(generator):
    worst = 0.0
    squares = []
    for trial in range(20):
        amplitude = generator.choice([2, 20, 120])
        re = [generator.randint(-amplitude, amplitude) for _ in range(model.N)]
        im = [generator.randint(-amplitude, amplitude) for _ in range(model.N)]
        output = model.fft128(im, re, True)
        swapped = [(b, a) for (a, b) in output]
        result = natural_order(swapped)
        reference = numpy.fft.ifft(numpy.array(re) + 1j * numpy.array(im)) * model.N
        error = numpy.abs(result - reference)
        worst = max(worst, numpy.max(error))
        squares.extend(error ** 2)
    rms = float(numpy.sqrt(numpy.mean(squares)))

    # allow about 2 LSB rms, because the inverse does not scale away its twiddle rounding
    check("fft inverse against numpy", worst < 10.0 and rms < 3.0, f"worst error {worst:.2f} LSB, rms {rms:.2f} LSB")


def test_fft_saturation():
    # drive an inverse frame at full scale so that every butterfly clamps
    output = model.fft128([32767] * model.N, [-32768] * model.N, True)
    check("fft inverse saturates", output[0] == (32767, -32768) and all(-32768 <= v <= 32767 for pair in output for v in pair),
          f"position 0 {output[0]}")
    output = model.fft128([-16384] * model.N, [16256] * model.N, False)
    check("fft forward scales a constant", output[0] == (-16384, 16256) and all(p == (0, 0) for p in output[1:]),
          f"position 0 {output[0]}")


def test_twiddles():
    worst = max(abs(math.hypot(c, d) - 16384) for c, d in model.TWIDDLES)
    check("twiddle table", model.TWIDDLES[32] == (0, -16384) and model.TWIDDLES[16] == (11585, -11585) and worst < 1.0,
          f"largest magnitude error {worst:.2f}")


def test_window():
    window = model.WINDOW
    sums = {window[n] + window[n + 64] for n in range(64)}
    mirrored = all(window[n] == window[model.N - n] for n in range(65, model.N))
    check("window sum rule", sums == {32768} and window[0] == 0 and window[64] == 32768 and mirrored,
          f"sums {sorted(sums)}")


def test_config_words():
    words = model.config_words(model.DEFAULT_CONFIG, model.DEFAULT_CONFIG)
    check("default register words", words == [0x0003, 0x2844, 0x3316, 0x0001, 0x0000],
          " ".join(f"{word:04x}" for word in words))


def test_sticky_flags():
    # run each order of event, read and clear that the register description gives
    def run(steps):
        flag = model.StickyFlag()
        reports = []
        for step in steps:
            reports.append(flag.cycle(event="e" in step, read="r" in step, clear="c" in step))
        return reports, flag.value

    cases = [
        ("clear with no read since the reset", ["e", "", "c", ""], 1),
        ("clear after a read that reported the flag", ["e", "r", "", "c", ""], 0),
        ("event between the read and the clear", ["e", "r", "e", "c", ""], 1),
        ("event in the commit cycle", ["e", "r", "", "ce", ""], 1),
        ("event in the read's own cycle", ["e", "re", "", "c", ""], 1),
        ("second clear after the same read", ["e", "r", "e", "c", "c", ""], 1),
        ("clear after a read that reported nothing", ["r", "e", "c", ""], 1),
        ("clear after a second read", ["e", "r", "e", "r", "c", ""], 0),
    ]
    for name, steps, expected in cases:
        _, value = run(steps)
        check(f"sticky flag: {name}", value == expected, f"flag {value}, expected {expected}")
    reports, _ = run(["e", "r", "re", "r"])
    check("sticky flag: a read reports the flag as it stands", reports == [0, 1, 1, 1], f"reports {reports}")

    # clear only the bits written, and ignore the bits that hold no sticky flag
    flags = model.StatusFlags()
    flags.cycle(events=0x33)
    flags.cycle(read=True)
    flags.cycle(clear_word=0xFFCC)
    unchanged = flags.cycle()
    flags.cycle(clear_word=0x0010)
    after = flags.cycle()
    check("status flags: clear by bit", unchanged == 0x33 and after == 0x23, f"{unchanged:02x} then {after:02x}")


def noise_stream(seed, count, sigma=12.0):
    generator = random.Random(seed)
    return [(model.sat8(round(generator.gauss(0, sigma))), model.sat8(round(generator.gauss(0, sigma))))
            for _ in range(count)]


def compare_unnotched(samples, outputs, traces):
    # compare only samples whose two frames had no notch
    free = [not any(trace["mask"]) for trace in traces]
    compared = 0
    worst = 0
    for k in range(64, len(outputs)):
        frame = k // 64
        if free[frame] and free[frame - 1]:
            compared += 1
            worst = max(worst, abs(outputs[k][0] - samples[k][0]), abs(outputs[k][1] - samples[k][1]))
    return compared, worst


def test_pass_through():
    samples = noise_stream(7, 3000, 30.0)
    outputs = model.run_band(samples, model.make_config(notch_enable=0))
    errors = [max(abs(o[0] - s[0]), abs(o[1] - s[1])) for o, s in zip(outputs[64:], samples[64:])]
    check("pass-through with the notch disabled", len(outputs) == 2700 and max(errors) <= 1,
          f"{len(outputs)} outputs, largest error {max(errors)}, {sum(1 for e in errors if e)} off by one")

    outputs, traces = model.run_band_trace(samples, model.DEFAULT_CONFIG)
    compared, worst = compare_unnotched(samples, outputs, traces)
    check("pass-through where no notch is active", compared >= 64 and worst <= 1,
          f"{compared} samples compared, largest error {worst}")

    first = traces[0]
    check("first frame masks the noise table",
          not any(first["hot"]) and first["floor"] == first["pn"], f"{sum(traces[1]['hot'])} hot bins in frame 1")


def chirp_stream(count, amplitude, start_bin, rate, seed):
    generator = random.Random(seed)
    samples = []
    for t in range(count):
        phase = 2 * math.pi * (start_bin * t + rate * t * t / 128.0) / model.N
        samples.append((model.sat8(round(amplitude * math.cos(phase) + generator.gauss(0, 12))),
                        model.sat8(round(amplitude * math.sin(phase) + generator.gauss(0, 12)))))
    return samples


def test_tracking():
    rate = 3.2
    samples = chirp_stream(4000, 100.0, 10.0, rate, 9)
    outputs, traces = model.run_band_trace(samples, model.DEFAULT_CONFIG)
    acquired = next((trace["frame"] for trace in traces if trace["trackers_after"][0]["active"]), None)
    rates = [trace["trackers_after"][0]["r"] / 256.0 for trace in traces[model.WARMUP_FRAMES + 8:]]
    check("tracker acquires a chirp", acquired is not None and acquired <= model.WARMUP_FRAMES + 3, f"acquired in frame {acquired}")
    check("tracker follows the sweep rate", all(abs(r - rate) < 0.6 for r in rates),
          f"rate {min(rates):.2f} to {max(rates):.2f} bins per hop against {rate}")

    # check one history byte per tracker and frame at its own word
    writes = [write for trace in traces for write in trace["history_writes"]]
    addresses = {address for address, _ in writes}
    expected = {t * model.HISTORY_SHARE + (f % model.HISTORY_SHARE) for t in range(model.TRACKERS_PER_BAND) for f in range(len(traces))}
    check("history words", addresses == expected and len(writes) == model.TRACKERS_PER_BAND * len(traces), f"{len(writes)} writes")

    # compare powers after the tracker has settled
    start = 64 * (model.WARMUP_FRAMES + 8)
    before = sum(i * i + q * q for i, q in samples[start:len(outputs)])
    after = sum(i * i + q * q for i, q in outputs[start:])
    falls = 10 * math.log10(before / after)
    check("jammer power falls", falls > 10.0, f"power falls {falls:.1f} dB")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def unpack(word):
    i = (word >> 8) & 0xFF
    q = word & 0xFF
    return (i - 256 if i >= 128 else i, q - 256 if q >= 128 else q)


def decode_config(words, band):
    control, detect, track, notch, _ = words
    return model.make_config(notch_enable=(control >> band) & 1, power_shift=detect & 15, nf_shift=(detect >> 4) & 7,
                             thr_mult=(detect >> 8) & 255, gate=track & 15, alpha_shift=(track >> 4) & 7,
                             beta_shift=(track >> 8) & 7, miss_limit=(track >> 12) & 7, notch_guard=notch & 15)


def test_cases():
    cases_dir = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    for name in gen_cases.CASE_NAMES:
        directory = os.path.join(cases_dir, name)
        try:
            words = read_hex(os.path.join(directory, "config.hex"))
            history = read_hex(os.path.join(directory, "history.hex"))
            excised = read_hex(os.path.join(cases_dir, "excised", f"{name}.hex"))
            image = [None] * 1024
            for band, label in ((0, "l1"), (1, "l5")):
                samples = [unpack(word) for word in read_hex(os.path.join(directory, f"{label}_in.hex"))]
                expected = [unpack(word) for word in read_hex(os.path.join(directory, f"{label}_out.hex"))]

                # the case config_edge disables L1's notch for one frame
                changes = None
                if name == "config_edge" and band == 0:
                    frame = gen_cases.CONFIG_EDGE_FRAME
                    changes = {frame: model.make_config(notch_enable=0), frame + 1: decode_config(words, band)}
                outputs, traces = model.run_band_trace(samples, decode_config(words, band), changes=changes)
                check(f"case {name} {label} matches the model", outputs == expected and len(samples) <= 7000,
                      f"{len(samples)} in, {len(expected)} out")
                # the overrun case's L1 outputs for the stream from its second sample
                if name == "overrun" and band == 0:
                    late = [unpack(word) for word in read_hex(os.path.join(directory, "l1_out_late.hex"))]
                    check("case overrun l1 from the second sample matches the model",
                          late == model.run_band(samples[1:], decode_config(words, band)), f"{len(late)} out")

                # the workload's memory words, as the memory probe reads them
                if name == "workload":
                    memory = read_hex(os.path.join(directory, f"memory_{label}.hex"))
                    model_words = [int(word, 16) for trace in traces[:gen_cases.MEMORY_FRAMES]
                                   for word in gen_cases.memory_words(trace)]
                    check(f"case workload {label} memory words match the model", memory == model_words,
                          f"{len(memory)} words")
                for address, value in enumerate(model.history_image(traces, band)):
                    if value is not None:
                        image[address] = value
                frames = model.excised_frames(traces)
                listed = [(line >> (4 * band)) & 15 for line in excised]
                check(f"case {name} {label} frames with a bin zeroed match the model",
                      listed == frames + [2] * (len(listed) - len(frames)),
                      f"{sum(frames)} of {len(frames)} frames")

                # check that the clean case passes through where no notch is active
                if name == "clean":
                    compared, worst = compare_unnotched(samples, outputs, traces)
                    check(f"case clean {label} passes through", compared >= 64 and worst <= 1,
                          f"{compared} samples compared, largest error {worst}")
            check(f"case {name} history matches the model",
                  history == [0x100 if value is None else value for value in image],
                  f"{sum(1 for value in image if value is not None)} words written")
        except (OSError, ValueError) as error:
            check(f"case {name} readable", False, str(error))


def main():
    generator = random.Random(1)
    print("checking fft128 against numpy.fft")
    test_fft_forward(generator)
    test_fft_inverse(generator)
    test_fft_saturation()
    test_twiddles()
    print("checking window and registers")
    test_window()
    test_config_words()
    test_sticky_flags()
    print("checking the band chain")
    test_pass_through()
    test_tracking()
    print("checking the generated cases")
    test_cases()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
