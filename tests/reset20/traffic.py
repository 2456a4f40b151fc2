"""Traffic for the 20-reset simulation."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import generate  # noqa: E402
import tlc_model as model  # noqa: E402

SEED = 2024
DELAY = 2


def build():
    # Hold rst_n low for four cycles, then release it
    case = generate.Case("reset20", SEED, reset_lines=4)
    case.release(0)

    # Adapt on group 15
    case.pre(generate.tune(30) + [(model.STEP, 28), (model.DELAY, DELAY), (model.ENABLE, 1)])
    case.slots(40)

    # Hop to a never-saved group and back
    case.slot(generate.tune(44))
    case.slots(30)
    case.slot(generate.tune(30))
    case.slots(20)

    # End with a hop pass, where the next reset falls
    case.slot(generate.tune(10))
    case.slots(2)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the traffic that follows every reset.")
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    # Run the radio and the model over the whole case
    case = build()
    generate.Radio(case, delay=DELAY).fill()
    expected, trace = model.simulate(generate.cycles_of(case))

    # Keep the cycles from the release of rst_n on
    first = next(index for index, line in enumerate(case.lines) if not line["low"])
    kept = list(zip(case.lines[first:], expected[first:]))

    # Write one line per clk_div4 cycle: check, RX word and both reference samples
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.output, "w") as file:
        file.write(f"{len(kept):042x}\n")
        for line, (mode, clean_i, clean_q) in kept:
            text = f"{mode:x}{clean_i & 0x3FFF:04x}{clean_q & 0x3FFF:04x}"
            text += f"{(line['valid'] << 1) | line['kind']:x}{line['rx_i'] & 0xFFF:03x}{line['rx_q'] & 0xFFF:03x}"
            for reference in line["refs"]:
                text += f"{(reference.a_valid << 1) | reference.b_valid:x}"
                for value in (reference.a_i, reference.a_q, reference.b_i, reference.b_q):
                    text += f"{value & 0xFFF:03x}"
            file.write(text + "\n")

    modes = [mode for _, (mode, _, _) in kept]
    print(f"traffic: {len(kept)} clk_div4 cycles, {modes.count(model.SAMPLE)} cleaned samples from the model, "
          f"{len(trace.slots)} slots, written to {arguments.output}", flush=True)


if __name__ == "__main__":
    main()
