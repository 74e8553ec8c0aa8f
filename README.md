# Dacnis-ACQ

Dacnis-ACQ is the DVB-S2X very-low-SNR header acquisition and carrier logger of a satellite monitoring receiver, in IHP SG13G2 at 115 MHz. Four copies of one hardened lane partition (`acq_lane`) capture 1,024-symbol windows from the channelizer, sweep 64 timing offsets by 8 frequency hypotheses against the VL-SNR header, and measure every locked carrier (MODCOD, frequency, phase, MER). The top level (`dacnis_acq`) schedules 128 carrier contexts, keeps statistics, drains an event log over AXI4-Stream and is configured over APB. The outline is an L beside the channelizer's notch.

![Routed top level on its L outline, four lanes and the corner with the top's SRAMs](doc/images/dacnis_acq_routed.png)

**Status: lane signed off, top not signed off.** Both levels are routed to GDS from this repository's flow, with scan chains stitched before the clock tree and a scripted ECO stage after routing. The lane ends its sign-off run SIGNOFF PASS with all 29 checks passing. The top ends SIGNOFF FAIL with 21 checks passing (DRC, LVS, equivalence, levels, crossings, IR among them) and three open: setup -0.413 ns on 6 endpoints, 5 slew and 10 capacitance misses, and 2 antenna nets. Every miss stands in `signoff/pending` with its figure. The figures below come from run `hub-route` at commit `0335b21` (`runs/runs.rst`, `runs/2026-12-22-hub-placement.rst`) unless another run is named; the sign-off figures of both levels are recorded in `runs/signoff.csv`.

**RTL freeze.** The RTL is frozen at commit `0335b21`, whose one RTL change wires the lanes' scan ports (the sign-off equiv and rtl checks had failed on them). From then on an RTL change needs a reason from a report, a review row or a failing test. The lane outline is 1,002.24 x 1,016.82 um (1,019,098 um2) at 53.99% start utilization on the row and site grid; the top is an L of 2,124.48 x 4,180.68 um less the notch of 1,002.24 x 2,071.44 um, 6,805,691 um2.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane | 8.695 ns, setup and hold at slow 1.08 V 125 C with 5% OCV, hold also fast | setup +0.489 ns, hold +0.126 ns over both modes and three corners, extracted | lane sign-off run, hub-route |
| Core clock, top | the same | setup -0.413 ns at slow (6 endpoints, TNS -0.731 ns), hold +0.101 ns | top sign-off run, hub-route, in `signoff/pending` |
| Signed off | SIGNOFF PASS at both levels | lane SIGNOFF PASS, 29 checks; top SIGNOFF FAIL, 21 pass, slack, electrical and antenna open | sign-off runs, hub-route |
| DRC, LVS, antennas | clean | lane: DRC 0, LVS, antennas clean; top: DRC deck clean (837 s), LVS clean, 2 antenna nets over 200 (258 and 224) | sign-off runs, hub-route |
| Slew, capacitance | Liberty and SDC limits | lane clean; top 5 slew (worst 3.205 ns) and 10 capacitance pins (worst 361.5 fF) | sign-off runs, hub-route |
| Static IR drop | 1.2% lane, 1.8% top | lane 0.110%; top within its limit (ir passes) | sign-off runs, hub-route |
| Lane start utilization | 54% | 53.99% at floorplan (lane 1,002.24 x 1,016.82 um) | channel-widths |
| Channels between lanes | at most 40 um | 37.80 um (spine 120 um) | channel-widths |
| Pin to capture SRAM write | at most 5 cycles, equal in all lanes | 5 clocked elements for every data, valid and start bit in all four lanes | stage-count |
| Sweep | 460,000 / `DATAPATHS` cycles, goal sweep_work at most 480,000 | 57,998 cycles at 8 datapaths, 463,984 | lane bench |
| Estimation | about 20,000 cycles, 22,000 in the specification | 20,023 cycles | lane bench |
| Lane size | about 17,000 cells | 18,923 cells at 8 datapaths (22,574 at 16) | lane sign-off run |
| Top logic | about 12,000 cells | 8,095 cells | top sign-off run, hub-route |
| Power | | lane 22.5 mW on the bench workload, top 108.4 mW with four lanes | sign-off runs, hub-route |
| Lane bench | mutants 26/30 and 14/20, coverage 90% | 29/30 and 20/20 (seed 1), 100% lines and branches, gate-level runs pass | lane sign-off run |
| Top bench | the same bars | mutants pass, 99.8% lines and 99.5% branches | top sign-off run, CI |
| No unknown control output after reset | four-state simulation | clean at both levels | four-state |
| Scan | every chain shifts | lane: 4 chains of 629 and 630 flops, 5 lockup latches; top: 4 chains of 445 and 446 on `clk`, 87 on `pclk`, and the lanes' 16 through the top; all 25 flushed on the stitched netlists (CI) and on the routed netlists of both levels | scan-shift, hub-route |
| MODCOD at -10 dB Es/N0 | error rate near 1e-4 in the plan | 2.4% over 400 model windows, 3.6% over 120 | model study, listed in `signoff/pending` |
| Flat timing | both levels, four instances, extracted | slow: setup -0.640 ns (chip), -0.298 ns through lane 1, hold +0.337 ns; fast: setup +2.497 ns, hold +0.087 ns; listed in `signoff/pending` | flat-timing on the sign-off runs' netlists and parasitics, hub-route |

## Open

- Top setup (-0.413 ns, the context update from `u_report` to `u_ctx`'s pin registers), 5 slew and 10 capacitance misses, and 2 antenna nets. The ECO stage routes every net again in each round, which moves other long nets; an ECO that reroutes only the changed nets is the next step.
- Flat timing misses setup at the slow corner on the same path (-0.640 ns), and by 0.298 ns from lane 1's `u_ctx.process_buffer` to `u_report.rec_beats`; the fast corner passes (setup +2.497 ns, hold +0.087 ns).
- MODCOD error rate at -10 dB is 2.4% to 3.6%, against the plan's 1e-4.
- Mutant survivors that by reasoning change no output (the estimator's clock-gate enable, idle score-map reads, a data register read only with its valid) are unproved.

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
make pictures        # doc/images from the placed and routed databases
make handoff         # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff
make pin-order       # doc/symbol_pins.rst, the symbol-port pin order for the channelizer
make bench-lane      # signoff: lock, design, bench, coverage and mutants of acq_lane
make bench-top       # the same for dacnis_acq
make early-lane      # signoff --early on the placed lane
make model-test      # model self-checks
make cases           # regenerate tests/cases from the model
bash .ci/run         # what CI runs
```

`build/` may be a link to a cache folder. Each flow stage is skipped while the content of its inputs is unchanged.
