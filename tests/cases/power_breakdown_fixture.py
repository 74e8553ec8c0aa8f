#!/usr/bin/env python3
"""Writes a miniature lane sign-off folder for power_breakdown.py, with its bad variants."""
import json
import os
import sys

WORKLOAD = "test=acquire, mode func, corner typ_1p20V_25C"
CLOCK_RATE = 2.5e8
GATED_RATE = 2.5e7
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_MW = 0.05

PORTS = [
    ("cfg_rdata[0]", "OUTPUT"),
    ("cfg_wdata[0]", "INPUT"),
    ("clk", "INPUT"),
    ("rst_n", "INPUT"),
    ("test_mode", "INPUT"),
]

# instance, cell, pins as (pin, direction, net), and internal, switching
# and leakage power in W
CELLS = [
    # clock tree
    ("clkbuf_0_clk", "sg13g2_buf_16", [("A", "INPUT", "clk"), ("X", "OUTPUT", "clknet_0_clk")],
     (60e-6, 90e-6, 1.2e-9)),
    ("clkbuf_1_0__f_clk", "sg13g2_buf_8",
     [("A", "INPUT", "clknet_0_clk"), ("X", "OUTPUT", "clknet_1_0__leaf_clk")], (40e-6, 55e-6, 0.6e-9)),
    ("clkbuf_1_1__f_clk", "sg13g2_buf_8",
     [("A", "INPUT", "clknet_0_clk"), ("X", "OUTPUT", "clknet_1_1__leaf_clk")], (40e-6, 48e-6, 0.6e-9)),
    ("clkload0", "sg13g2_buf_8", [("A", "INPUT", "clknet_1_1__leaf_clk")], (12e-6, 0.0, 0.6e-9)),
    ("ANTENNA_clk", "sg13g2_antennanp", [("A", "INPUT", "clknet_1_0__leaf_clk")], (0.0, 2e-8, 0.0)),
    ("u_regs.u_cg.u_cell", "sg13g2_slgcp_1",
     [("GATE", "INPUT", "u_regs.enable"), ("SCE", "INPUT", "test_mode"),
      ("CLK", "INPUT", "clknet_1_1__leaf_clk"), ("GCLK", "OUTPUT", "u_regs.gated_clk")], (3.2e-6, 1.1e-6, 0.4e-9)),
    ("clkbuf_0_u_regs.gated_clk", "sg13g2_buf_4",
     [("A", "INPUT", "u_regs.gated_clk"), ("X", "OUTPUT", "clknet_0_u_regs.gated_clk")], (6e-6, 9e-6, 0.3e-9)),

    # registers
    ("u_peak.level_q[0]$_DFF_PN0_", "sg13g2_dfrbpq_1",
     [("D", "INPUT", "_07_"), ("CLK", "INPUT", "clknet_1_0__leaf_clk"), ("RESET_B", "INPUT", "rst_n"),
      ("Q", "OUTPUT", "u_peak.level_q[0]")], (1.40e-6, 0.12e-6, 0.65e-9)),
    ("u_peak.level_q[1]$_DFF_PN0_", "sg13g2_dfrbpq_1",
     [("D", "INPUT", "_06_"), ("CLK", "INPUT", "clknet_1_0__leaf_clk"), ("RESET_B", "INPUT", "rst_n"),
      ("Q", "OUTPUT", "u_peak.level_q[1]")], (1.45e-6, 0.20e-6, 0.65e-9)),
    ("_110_", "sg13g2_sdfrbpq_1",
     [("Q", "OUTPUT", "_05_"), ("CLK", "INPUT", "clknet_1_0__leaf_clk"), ("RESET_B", "INPUT", "rst_n"),
      ("SCD", "INPUT", "u_peak.level_q[1]"), ("D", "INPUT", "_09_"), ("SCE", "INPUT", "test_mode")],
     (1.38e-6, 0.05e-6, 0.7e-9)),
    ("u_regs.mode_q[0]$_DFFE_PN0P_", "sg13g2_dfrbpq_1",
     [("D", "INPUT", "_07_"), ("CLK", "INPUT", "clknet_0_u_regs.gated_clk"), ("RESET_B", "INPUT", "rst_n"),
      ("Q", "OUTPUT", "u_regs.mode_q[0]")], (0.35e-6, 0.0, 0.65e-9)),
    ("u_regs.mode_q[1]$_DFFE_PN0P_", "sg13g2_dfrbpq_1",
     [("D", "INPUT", "u_regs.mode_q[0]"), ("CLK", "INPUT", "clknet_0_u_regs.gated_clk"),
      ("RESET_B", "INPUT", "rst_n"), ("Q", "OUTPUT", "u_regs.mode_q[1]")], (0.35e-6, 0.0, 0.65e-9)),
    ("u_cap0.data_q[0]$_DFF_P_", "sg13g2_dfrbpq_1",
     [("D", "INPUT", "_08_"), ("CLK", "INPUT", "clknet_1_0__leaf_clk"), ("RESET_B", "INPUT", "net3"),
      ("Q", "OUTPUT", "u_cap0.data_q[0]")], (1.39e-6, 0.30e-6, 0.65e-9)),
    ("scan_lockup_0_0", "sg13g2_dllrq_1",
     [("D", "INPUT", "u_regs.mode_q[0]"), ("GATE_N", "INPUT", "clknet_1_0__leaf_clk"),
      ("RESET_B", "INPUT", "rst_n"), ("Q", "OUTPUT", "scan_lockup_0_0_q")], (0.9e-6, 0.0, 0.4e-9)),
    ("u_cap0.u_macro", SRAM,
     [("A_CLK", "INPUT", "clknet_1_0__leaf_clk"), ("A_DIN[0]", "INPUT", "u_peak.level_q[0]"),
      ("A_DOUT[0]", "OUTPUT", "u_cap0.macro_dout[0]")], (0.6e-3, 3e-6, 0.2e-6)),

    # logic, ties, diodes and fill
    ("_201_", "sg13g2_nand2_1",
     [("A", "INPUT", "u_peak.level_q[0]"), ("B", "INPUT", "_05_"), ("Y", "OUTPUT", "_06_")], (2e-6, 6e-6, 0.05e-9)),
    ("_202_", "sg13g2_inv_1", [("A", "INPUT", "cfg_wdata[0]"), ("Y", "OUTPUT", "_07_")], (3e-6, 9e-6, 0.08e-9)),
    ("_203_", "sg13g2_and2_1",
     [("A", "INPUT", "rst_n"), ("B", "INPUT", "u_regs.mode_q[1]"), ("X", "OUTPUT", "u_regs.enable")],
     (1e-6, 2e-6, 0.06e-9)),
    ("_204_", "sg13g2_nor2_1",
     [("A", "INPUT", "u_cap0.data_q[0]"), ("B", "INPUT", "test_mode"), ("Y", "OUTPUT", "_09_")],
     (2e-6, 4e-6, 0.05e-9)),
    ("hold1", "sg13g2_dlygate4sd3_1",
     [("A", "INPUT", "u_cap0.macro_dout[0]"), ("X", "OUTPUT", "_08_")], (3e-6, 5e-6, 0.09e-9)),
    ("place1", "sg13g2_buf_1",
     [("A", "INPUT", "scan_lockup_0_0_q"), ("X", "OUTPUT", "cfg_rdata[0]")], (4e-6, 12e-6, 0.1e-9)),
    ("u_cap0.data_q[0]$_DFF_P__3", "sg13g2_tiehi", [("L_HI", "OUTPUT", "net3")], (0.0, 0.0, 0.03e-9)),
    ("ANTENNA_1", "sg13g2_antennanp", [("A", "INPUT", "u_regs.enable")], (0.0, 1e-9, 0.0)),
    ("FILLER_0_0", "sg13g2_fill_2", [], (0.0, 0.0, 0.01e-9)),
]

# toggles per second and static probability
ACTIVITY = {
    "cfg_wdata[0]": (3e7, 0.5),
    "clk": (CLOCK_RATE, 0.5),
    "rst_n": (0, 1),
    "test_mode": (0, 0),
    "u_regs.u_cg.u_cell.CLK": (CLOCK_RATE, 0.5),
    "u_regs.u_cg.u_cell.GATE": (1.5e5, 0.1),
    "u_regs.u_cg.u_cell.GCLK": (GATED_RATE, 0.05),
    "u_peak.level_q[0]$_DFF_PN0_.CLK": (CLOCK_RATE, 0.5),
    "u_peak.level_q[0]$_DFF_PN0_.Q": (3e7, 0.5),
    "u_peak.level_q[1]$_DFF_PN0_.CLK": (CLOCK_RATE, 0.5),
    "u_peak.level_q[1]$_DFF_PN0_.Q": (1.2e7, 0.4),
    "_110_.CLK": (CLOCK_RATE, 0.5),
    "_110_.Q": (1e5, 0.02),
    "u_regs.mode_q[0]$_DFFE_PN0P_.CLK": (GATED_RATE, 0.05),
    "u_regs.mode_q[0]$_DFFE_PN0P_.Q": (0, 0),
    "u_regs.mode_q[1]$_DFFE_PN0P_.CLK": (GATED_RATE, 0.05),
    "u_regs.mode_q[1]$_DFFE_PN0P_.Q": (0, 0),
    "u_cap0.data_q[0]$_DFF_P_.CLK": (CLOCK_RATE, 0.5),
    "u_cap0.data_q[0]$_DFF_P_.Q": (6e7, 0.5),
    "scan_lockup_0_0.GATE_N": (CLOCK_RATE, 0.5),
    "scan_lockup_0_0.Q": (0, 0),
}

# the loop that sign-off appends to its activity file
ACTIVITY_TRAILER = r"""foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_name(name):
    return name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as file:
        file.write(text)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_breakdown_fixture.py FOLDER")
    folder = sys.argv[1]
    signoff = os.path.join(folder, "signoff")

    # power table
    table = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    total_mw = 0.0
    for name, cell, pins, parts in CELLS:
        total = sum(parts)
        table.append("\t".join([name, cell] + [repr(value) for value in parts + (total,)]))
        total_mw += total * 1e3
        if cell == SRAM:
            total_mw += SRAM_MW
    write(os.path.join(signoff, "power", "instances.tsv"), "\n".join(table) + "\n")

    # A writer that stopped early leaves whole lines, so the cut table
    # parses and only the instance count gives it away.
    write(os.path.join(folder, "truncated.tsv"), "\n".join(table[:10]) + "\n")

    # The SRAM takes a configured figure on top of its table power, so the
    # fixture also covers macro_mw.
    write(os.path.join(folder, "signoff.toml"), f"[power]\nmacro_mw.{SRAM} = {SRAM_MW}\n")

    report = {
        "name": "acq_lane",
        "top": "acq_lane",
        "verdict": "pass",
        "figures": {"power_mw": total_mw},
        "checks": {"power": {"status": "pass", "items": [
            {"name": "total", "status": "pass", "text": f"{total_mw:.2f} mW on the run {WORKLOAD}"},
        ]}},
    }
    write(os.path.join(signoff, "report.json"), json.dumps(report, indent=1) + "\n")

    write(os.path.join(signoff, "power", "mode.sdc"),
          "create_clock -name clk -period 8.000000000 [get_ports {clk}]\n"
          "set_input_delay 2.000 -clock clk [get_ports {cfg_wdata[0]}]\n"
          "set_output_delay 2.000 -clock clk [get_ports {cfg_rdata[0]}]\n")

    lines = [f'set "::so::activity({tcl_name(name)})" {{{rate:g} {probability:g}}}'
             for name, (rate, probability) in sorted(ACTIVITY.items())]
    write(os.path.join(signoff, "activity", "activity.tcl"), "\n".join(lines) + "\n" + ACTIVITY_TRAILER)

    # connectivity, as scripts/power_connectivity.tcl dumps it
    port_names = {name for name, _ in PORTS}

    def net_name(net):
        return net if net in port_names else database_name(net)

    dump = [f"port\t{name}\t{direction}\t{name}" for name, direction in PORTS]
    for name, cell, pins, _ in CELLS:
        dump.append(f"inst\t{database_name(name)}\t{cell}")
        dump += [f"pin\t{pin}\t{direction}\t{net_name(net)}" for pin, direction, net in pins]
    write(os.path.join(folder, "connectivity.tsv"), "\n".join(dump + [f"end\t{len(CELLS)}"]) + "\n")

    # a dump that stopped inside the instance list, without its end line
    write(os.path.join(folder, "connectivity_cut.tsv"), "\n".join(dump[:len(dump) // 2]) + "\n")


if __name__ == "__main__":
    main()
