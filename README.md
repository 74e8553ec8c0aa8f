# Dacnis-ACQ

Dacnis-ACQ is the DVB-S2X very-low-SNR header acquisition and carrier logger of a satellite monitoring receiver, in IHP SG13G2 at 115 MHz. Four copies of one hardened lane partition (`acq_lane`) capture 1,024-symbol windows from the channelizer, sweep 64 timing offsets by 8 frequency hypotheses against the VL-SNR header, and measure every locked carrier (MODCOD, frequency, phase, MER). The top level (`dacnis_acq`) schedules 128 carrier contexts, keeps statistics, drains an event log over AXI4-Stream and is configured over APB. The outline is an L beside the channelizer's notch.

![Routed top level on its L outline, four lanes and the corner with the top's SRAMs](doc/images/dacnis_acq_routed.png)

**Status: lane signed off, top not signed off.** Both levels are routed to GDS. The lane, with its scan chains stitched before the clock tree, ends its sign-off run SIGNOFF PASS with all 29 checks passing (run `scan-lane`). The top (run at `2d490e9`) misses setup by 2.2 ns and the slew limit on detoured nets. Every miss stands in `signoff/pending` with its figure. Figures below name their run in `runs/runs.rst` (`ci-6d2f63f`, `route-2d490e9`, `scan-lane`); the lane's sign-off figures are recorded in `runs/signoff.csv`.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane | 8.695 ns, setup and hold at slow 1.08 V 125 C with 5% OCV, hold also fast | setup +0.516 ns, hold +0.120 ns over both modes and three corners, extracted | lane sign-off run, scan-lane |
| Core clock, top | the same | setup -2.232 ns at slow (16 endpoints), hold +0.034 ns | top sign-off run, listed in `signoff/pending` |
| Signed off | SIGNOFF PASS at both levels | lane SIGNOFF PASS, 29 checks; top not passing | `signoff/pending` |
| DRC, LVS, antennas | clean | lane: DRC 0, LVS clean, antennas clean; top: router 0, antennas clean, deck DRC not run | sign-off runs |
| Static IR drop | 1.2% lane, 1.8% top | lane 0.110% (scan-lane), top 0.233% with the lanes' power (route-2d490e9) | sign-off runs |
| Lane start utilization | 54% | 53.99% at floorplan (lane 1,002.24 x 1,016.82 um) | channel-widths |
| Channels between lanes | at most 40 um | 37.80 um (spine 120 um) | channel-widths |
| Pin to capture SRAM write | at most 5 cycles, equal in all lanes | 5 clocked elements for every data, valid and start bit in all four lanes | stage-count |
| Sweep | 460,000 / `DATAPATHS` cycles, goal sweep_work at most 480,000 | 57,998 cycles at 8 datapaths, 463,984 | lane bench |
| Estimation | about 20,000 cycles, 22,000 in the specification | 20,023 cycles | lane bench |
| Lane size | about 17,000 cells | 18,923 cells at 8 datapaths (22,574 at 16) | lane sign-off run |
| Top logic | about 12,000 cells | 8,003 cells | trial-8 |
| Power | | lane 22.5 mW on the bench workload (scan-lane), top 128 mW with four lanes (route-2d490e9) | sign-off runs |
| Lane bench | mutants 26/30 and 14/20, coverage 90% | 29/30 and 20/20 (seed 1), 27/30 and 19/20 (seed 2), 100% lines and branches, gate-level runs pass | lane sign-off run |
| Top bench | the same bars | 27/30 and 17/20, 99.8% lines and 99.5% branches | CI, bench runs |
| No unknown control output after reset | four-state simulation | clean at both levels | four-state |
| Scan | every chain shifts | lane: 4 chains of 629 and 630 flops with 5 lockup latches, stitched in the flow and flushed on the routed netlist; top: 21 chains flushed in a scratch build | scan-shift, scan-lane |
| MODCOD at -10 dB Es/N0 | error rate near 1e-4 in the plan | 2.4% over 400 model windows, 3.6% over 120 | model study, listed in `signoff/pending` |
| Flat timing | both levels, four instances, extracted | script written, run on placed stand-ins only | flat-timing |

## Open

- Top setup (-2.232 ns) and electrical misses: keep the statistics and scheduler logic in the hub channel and repair after detailed route.
- Flat timing on the routed netlists and SPEF, the top's DRC deck, and the top's record row.
- MODCOD error rate at -10 dB is 2.4% to 3.6%, against the plan's 1e-4.
- Survivors that the bench engineers judge to change no output (the estimator's clock-gate enable, idle score-map reads, a data register read only with its valid) are unproved.
- RTL freeze is not declared yet.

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
make flow            # both levels to GDS, the top with the routed lane's views
make signoff         # flow, the sign-off command at both levels, and the project checks
make pictures        # doc/images from the placed databases
make bench-lane      # signoff: lock, design, bench and mutants of acq_lane
make bench-top       # the same for dacnis_acq
make early-lane      # signoff --early on the placed lane
make model-test      # model self-checks
make cases           # regenerate tests/cases from the model
bash .ci/run         # what CI runs
```

`build/` may be a link to a cache folder. Each flow stage is skipped while the content of its inputs is unchanged.
