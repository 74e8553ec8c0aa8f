# Dacnis-ACQ

Dacnis-ACQ is the DVB-S2X very-low-SNR header acquisition and carrier logger of a satellite monitoring receiver, in IHP SG13G2 at 115 MHz. Four copies of one hardened lane partition (`acq_lane`) capture 1,024-symbol windows from the channelizer, sweep 64 timing offsets by 8 frequency hypotheses against the VL-SNR header, and measure every locked carrier (MODCOD, frequency, phase, MER). The top level (`dacnis_acq`) schedules 128 carrier contexts, keeps statistics, drains an event log over AXI4-Stream and is configured over APB. The outline is an L beside the channelizer's notch.

![Placed top level: lanes in light blue, SRAMs in grey, top registers coloured by unit](doc/images/dacnis_acq_placed.png)

**Status: not signed off.** The RTL, both benches, the constraints and the flow through global placement are in. Clock tree, routing, GDS and the full `signoff run` are not done yet. Figures below come from commit `fc33220` (runs `trial-8` in `runs/runs.rst`) and the sign-off command's function checks at that commit.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 8.695 ns, setup and hold at slow 1.08 V 125 C with 5% OCV, hold also fast | placed, ideal clocks: lane setup -0.075 ns, top +1.015 ns; hold not repaired yet (-0.603 ns lane, slow) | trial-8 |
| Signed off | SIGNOFF PASS at both levels | not run beyond lock, design, bench, mutants and early | CI |
| Lane start utilization | 54% | 54.0% at floorplan (lane 1,001.76 x 1,013.04 um) | trial-8 |
| Channels between lanes | at most 40 um | 37.8 um (spine 120 um) | trial-8 floorplan |
| Pin to capture SRAM write | at most 5 cycles, equal in all lanes | 5 by the specification's stage list; counting script not written yet | |
| Static IR drop | 3% (1.2% lane, 1.8% top) | not measured | |
| Sweep | 460,000 / `DATAPATHS` cycles, goal sweep_work at most 480,000 | 57,998 cycles at 8 datapaths, 463,984 | lane bench |
| Estimation | about 20,000 cycles | 19,985 cycles | lane bench |
| Lane size | about 17,000 cells | 18,810 cells at 8 datapaths (22,574 at 16) | first synthesis |
| Top logic | about 12,000 cells | 8,003 cells | trial-8 |
| MODCOD at -10 dB Es/N0 | error rate near 1e-4 in the plan | 2.4% over 400 model windows | model study |
| Lane port budgets, flat timing | every port, both levels, four instances | budgets in the constraints document; flat timing not run | |

## Open

- Clock tree, hold repair, routing, antennas, fill, GDS and the full sign-off run at both levels, with flat timing across the hierarchy.
- Scan chains are replaced but not stitched, and no scan shift simulation exists yet.
- The project's own scripts for the pin-to-capture count, channel widths, four-state simulation and flat timing.
- The lane's worst placed path (`u_est.state` to `u_est.sum_q`, -0.075 ns) needs one more pipeline register.
- MODCOD error rate at -10 dB is 2.4%, against the plan's 1e-4.
- Mutant survivors in `lane_peak` (divider carry, lock compare) and the estimator's clock-gate enable need better tests.
- The top bench is being brought up to date with the specification (8 datapaths, APB after a core reset, statistics on estimated reports).

## Layout

| Level | Document |
|---|---|
| Specification (the plan) | `doc/spec.rst` |
| Ports, registers, records, collisions | `doc/interface.rst` |
| Constraints, budgets, floorplan figures | `doc/constraints.rst` |
| Design review | `doc/design_review.rst` |
| Integration notes | `doc/integration.rst` |
| Runs | `runs/runs.rst` and one record a decision |

`rtl/` holds the SystemVerilog (`common/` wrappers, `lane/`, `top/`), `tb/` the two benches, `model/` the Python reference model, `tests/cases/` the generated stimulus, `flow/` and `constraints/` the physical flow, and `signoff/` the sign-off configuration with the specification's locked limits.

## Tools

The build needs the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with NumPy, and the `signoff` command, which is this project's sign-off. Only SIGNOFF PASS from `signoff run` counts as signed off.

## Use

```
make flow            # both levels through global placement, lane views for the top
make pictures        # doc/images from the placed databases
make bench-lane      # signoff: lock, design, bench and mutants of acq_lane
make bench-top       # the same for dacnis_acq
make early-lane      # signoff --early on the placed lane
make model-test      # model self-checks
make cases           # regenerate tests/cases from the model
bash .ci/run         # what CI runs
```

`build/` may be a link to a cache folder. Each flow stage is skipped while the content of its inputs is unchanged.
