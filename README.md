# Dacnis-ACQ

Dacnis-ACQ is the DVB-S2X very-low-SNR header acquisition and carrier logger of a satellite monitoring receiver, in IHP SG13G2 at 115 MHz. Four copies of one hardened lane partition (`acq_lane`) capture 1,024-symbol windows from the channelizer, sweep 64 timing offsets by 8 frequency hypotheses against the VL-SNR header, and measure every locked carrier (MODCOD, frequency, phase, MER). The top level (`dacnis_acq`) schedules 128 carrier contexts, keeps statistics, drains an event log over AXI4-Stream and is configured over APB. The outline is an L beside the channelizer's notch.

![Placed top level: lanes in light blue, SRAMs in grey, top registers coloured by unit](doc/images/dacnis_acq_placed.png)

**Status: not signed off.** The RTL, both benches, the constraints, the flow through global placement and the project's own checks are in, and CI runs them. Clock tree, routing, GDS and the full `signoff run` are not done yet. Figures below come from commit `3596d92` (runs `trial-8` and `ci-6d2f63f` in `runs/runs.rst`, the sign-off command's function checks and the project checks at that commit).

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 8.695 ns, setup and hold at slow 1.08 V 125 C with 5% OCV, hold also fast | placed, ideal clocks: lane setup +0.561 ns (-0.075 ns before the estimator was pipelined); top +1.010 ns through views that are not trusted (flat estimate -0.261 ns); hold not repaired yet | ci-6d2f63f, flat-timing on placed stand-ins |
| Signed off | SIGNOFF PASS at both levels | not run beyond lock, design, bench, mutants and early | CI |
| Lane start utilization | 54% | 53.99% at floorplan (lane 1,001.76 x 1,013.04 um) | channel-widths |
| Channels between lanes | at most 40 um | 37.80 um (spine 120 um) | channel-widths |
| Pin to capture SRAM write | at most 5 cycles, equal in all lanes | 5 clocked elements for every data, valid and start bit in all four lanes | stage-count |
| Static IR drop | 3% (1.2% lane, 1.8% top) | not measured | |
| Sweep | 460,000 / `DATAPATHS` cycles, goal sweep_work at most 480,000 | 57,998 cycles at 8 datapaths, 463,984 | lane bench |
| Estimation | about 20,000 cycles, 22,000 in the specification | 20,023 cycles | lane bench |
| Lane size | about 17,000 cells | 18,781 cells at 8 datapaths (22,574 at 16) | first synthesis |
| Top logic | about 12,000 cells | 8,003 cells | trial-8 |
| Lane bench | mutants 26/30 and 14/20, coverage 90% | 29/30 and 20/20 (seed 1), 27/30 and 19/20 (seed 2), 100% lines and branches | CI, bench engineer's runs |
| Top bench | the same bars | 27/30 and 17/20, 99.8% lines and 99.5% branches | CI |
| No unknown control output after reset | four-state simulation | clean at both levels | four-state |
| MODCOD at -10 dB Es/N0 | error rate near 1e-4 in the plan | 2.4% over 400 model windows, 3.6% over 120 | model study, listed in `signoff/pending` |
| Lane port budgets, flat timing | every port, both levels, four instances | budgets in the constraints document; flat timing written, run on placed stand-ins only | |

## Open

- Clock tree, hold repair, routing, antennas, fill, GDS and the full sign-off run at both levels, with flat timing on the routed netlists and parasitics.
- The lane's timing views written from the placed lane carry a 9.42 ns clock arc on an unbuffered clock, so the top's slack through lane outputs is not trusted until the views come from the routed lane.
- Scan chains are stitched and shifted in a scratch build only (four chains of 622 to 627 flops a lane, four of about 446 and one of 87 at the top); the stage is not yet part of the committed flow, and the top's scan pins are tied in the RTL until it is.
- MODCOD error rate at -10 dB is 2.4% to 3.6%, against the plan's 1e-4.
- Survivors that the bench engineers judge to change no output (the estimator's clock-gate enable, idle score-map reads, a data register read only with its valid) are unproved.

## Layout

| Level | Document |
|---|---|
| Specification (the plan) | `doc/spec.rst` |
| Ports, registers, records, collisions | `doc/interface.rst` |
| Constraints, budgets, floorplan figures | `doc/constraints.rst` |
| Design review | `doc/design_review.rst` |
| Project checks | `doc/checks.rst` |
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
