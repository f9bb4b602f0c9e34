#!/usr/bin/env python3
"""Small scan netlist with the top's ports, for proving the scan shift simulation."""

import argparse

PORTS = [
    ("input", "clk_core", 1), ("input", "clk_l1", 1), ("input", "clk_l5", 1), ("input", "clk_ring", 1),
    ("input", "l1_i", 8), ("input", "l1_q", 8), ("input", "l5_i", 8), ("input", "l5_q", 8),
    ("input", "l1_stop_req", 1), ("input", "l5_stop_req", 1),
    ("output", "l1_stop_ack", 1), ("output", "l5_stop_ack", 1),
    ("output", "cor_l1_i", 8), ("output", "cor_l1_q", 8), ("output", "cor_l5_i", 8), ("output", "cor_l5_q", 8),
    ("output", "cor_l1_valid", 1), ("output", "cor_l5_valid", 1),
    ("input", "ring_in_data", 8), ("input", "ring_in_valid", 1),
    ("output", "ring_out_data", 8), ("output", "ring_out_valid", 1),
    ("input", "rst_core_n", 1), ("input", "rst_l1_n", 1), ("input", "rst_l5_n", 1), ("input", "rst_ring_n", 1),
    ("input", "scan_mode", 1), ("input", "scan_en", 1),
    ("input", "scan_in", 11), ("output", "scan_out", 11),
]
CELL = "sky130_fd_sc_hd__"
CORE_FLOPS = 7
BAND_FLOPS = 5


def instance(cell, name, pins):
    connections = ", ".join(f".{pin}({net})" for pin, net in pins)
    return f"  {CELL}{cell} {name} ({connections});"


def build(fault):
    lines = ["module orkney_aj ("]
    lines.append(",\n".join(f"  {name}" for _, name, _ in PORTS))
    lines.append(");")
    for direction, name, width in PORTS:
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    lines.append("  wire tie_low, tie_high, core_reset_n, gated_clk, inverted;")
    lines.append(f"  wire [{CORE_FLOPS - 1}:0] core_q;")
    lines.append(f"  wire [{BAND_FLOPS - 1}:0] band_q;")

    # ties, the reset held off by scan_mode and a gated clock opened by scan_en
    lines.append(instance("conb_1", "u_tie", [("HI", "tie_high"), ("LO", "tie_low")]))
    lines.append(instance("or2_1", "u_reset_hold", [("A", "rst_core_n"), ("B", "scan_mode"), ("X", "core_reset_n")]))
    lines.append(instance("sdlclkp_1", "u_gate", [("CLK", "clk_core"), ("GATE", "l1_stop_req"), ("SCE", "scan_en"),
                                                    ("GCLK", "gated_clk")]))

    # chain 0 on the gated clk_core, with resettable flops
    for n in range(CORE_FLOPS):
        shift_in = "scan_in[0]" if n == 0 else f"core_q[{n - 1}]"
        if fault == "invert" and n == 4:
            lines.append(instance("inv_1", "u_invert", [("A", f"core_q[{n - 1}]"), ("Y", "inverted")]))
            shift_in = "inverted"
        if fault == "skip" and n == 3:
            shift_in = "tie_low"
        if fault == "skip" and n == 4:
            shift_in = "core_q[2]"
        reset = "rst_core_n" if fault == "reset" and n == 2 else "core_reset_n"
        lines.append(instance("sdfrtp_1", f"u_core_{n}", [("CLK", "gated_clk"), ("D", f"l1_i[{n}]"),
                                                           ("SCD", shift_in), ("SCE", "scan_en"),
                                                           ("RESET_B", reset), ("Q", f"core_q[{n}]")]))

    # chain 8 on clk_l1, with plain scan flops
    for n in range(BAND_FLOPS):
        shift_in = "scan_in[8]" if n == 0 else f"band_q[{n - 1}]"
        if fault == "stuck" and n == 2:
            shift_in = "tie_low"
        clock = "clk_core" if fault == "clock" else "clk_l1"
        lines.append(instance("sdfxtp_1", f"u_band_{n}", [("CLK", clock), ("D", f"l1_q[{n}]"), ("SCD", shift_in),
                                                           ("SCE", "scan_en"), ("Q", f"band_q[{n}]")]))

    # outputs
    scan_out = ["tie_low"] * 11
    scan_out[0] = f"core_q[{CORE_FLOPS - 1}]"
    scan_out[8] = f"band_q[{BAND_FLOPS - 1}]"
    lines.append(f"  assign scan_out = {{{', '.join(reversed(scan_out))}}};")
    for direction, name, width in PORTS:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = {{{width}{{tie_low}}}};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=["none", "invert", "stuck", "skip", "clock", "reset"], default="none")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.output, "w") as handle:
        handle.write(f"// Scan sample netlist, fault: {args.fault}\n")
        handle.write(build(args.fault))
    print(f"scan sample: {CORE_FLOPS} flops on chain 0, {BAND_FLOPS} on chain 8, fault {args.fault}, {args.output}")


if __name__ == "__main__":
    main()
