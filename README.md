# Dacnis-ACQ

Dacnis-ACQ is the DVB-S2X very-low-SNR header acquisition and carrier logger of a satellite monitoring receiver, in IHP SG13G2 at 115 MHz. Four copies of one hardened lane partition (`acq_lane`) capture 1,024-symbol windows from the channelizer, sweep 64 timing offsets by 8 frequency hypotheses against the VL-SNR header, and measure every locked carrier (MODCOD, frequency, phase, MER). The top level (`dacnis_acq`) schedules 128 carrier contexts, keeps statistics, drains an event log over AXI4-Stream and is configured over APB. The outline is an L beside the channelizer's notch.

![Routed top level on its L outline, four lanes and the corner with the top's SRAMs (run release-1.1)](doc/images/dacnis_acq_routed.png)

**Status: release 1.1, signed off at both levels.** Release 1.1 changes the lane's estimator for the MODCOD error rate and implements both levels again inside the outlines frozen at release 1.0. Run release-1.1 built them with `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit `d4b1553` with an empty build folder and the locked limits beside it. The lane ends SIGNOFF PASS with 29 checks passing and the top SIGNOFF PASS with 30, and every project check passes. Commits after `d4b1553` change only documents, layout pictures, run records and report excerpts, the pending item's text and `runs/signoff.csv`, so the tag `release-1.1` builds the same layout. `signoff run --release` at both levels and `make handoff RUN=release-1.1` ran on the same build and commit (section "Release runs" below). The figures below come from run release-1.1 unless another run is named (`runs/runs.rst`, `runs/2026-12-23-release-1.1.rst`, `runs/signoff.csv`).

At Es/N0 = -10 dB the lane now decodes the wrong MODCOD in 3.78e-4 of locked windows (38 of 100,409, 95% interval 2.68e-4 to 5.19e-4), where release 1.0 decoded 3.28e-2 wrong on the same windows (run record: Estimator release 1.1, run A). That is still above the plan's error rate near 1e-4, and `modcod_error_rate` stays in `signoff/pending`: 16 of the 38 errors are polarity errors, which the 68 known symbols bound at 1.13e-4 even with a perfect phase reference.

**Release 1.0** is the tag `release-1.0` (commit `8b7fee8`), unchanged. To build it, check the tag out in a clean checkout and run `make signoff`; its figures are in that commit's README (run closure-3).

**RTL.** The RTL was frozen at commit `0335b21`. Since then two changes have landed, each with its reason: the scheduler registers the report's due time a cycle before the context write (commit `2e97135`, design review row C1), and release 1.1's search in `lane_peak` and `lane_est` (commits `a974361` and `a8a5066`, design review rows R1 and E1 to E8, `signoff/pending`). The lane keeps its outline of 1,002.24 x 1,016.82 um (1,019,098 um2) and its pins, now at 61.77% start utilization against the 54% that sized it; the top is an L of 2,124.48 x 4,180.68 um less the notch of 1,002.24 x 2,071.44 um, 6,805,691 um2 (bounding box 8,881,771 um2).

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Signed off | SIGNOFF PASS at both levels | lane SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | sign-off runs, release-1.1 |
| Core clock, lane | 8.695 ns, setup and hold at slow 1.08 V 125 C with 5% OCV, hold also fast | setup +0.705 ns, hold +0.127 ns over both modes and three corners, extracted | lane sign-off run, release-1.1 |
| Core clock, top | the same | setup +0.247 ns, hold +0.118 ns | top sign-off run, release-1.1 |
| DRC, LVS, antennas | clean | both levels: DRC deck clean (862 rules; lane 713 s, top 915 s), LVS clean, no net over the antenna ratio | sign-off runs, release-1.1 |
| Slew, capacitance, fanout | Liberty and SDC limits | clean at both levels | sign-off runs, release-1.1 |
| Clock slew at registers | at most 150 ps at typical | lane 73.2 ps, top 78.6 ps | sign-off runs, release-1.1 |
| Static IR drop | 1.2% lane, 1.8% top | lane 0.070%, top 0.317% | sign-off runs, release-1.1 |
| Outline | lane 1,019,100 um2, top 8,881,800 um2 (goals) | 1,019,098 and 8,881,771 um2 | sign-off runs, release-1.1 |
| Lane outline | frozen at release 1.0, sized at 54% start utilization | 2,088 sites by 265 rows; 61.77% at the floorplan, 65.47% after placement | floorplan check and channel-widths, release-1.1 |
| Channels between lanes | at most 40 um | 37.80 um (spine 120 um) | channel-widths, release-1.1 |
| Pin to capture SRAM write | at most 5 cycles, equal in all lanes | 5 clocked elements for every data, valid and start bit in all four lanes | stage-count, release-1.1 |
| Flat timing | both modes, slow and fast, four instances, extracted | func: setup +0.235 ns (chip, slow), hold +0.105 ns (fast); through each lane at slow, setup +0.503, +0.235, +0.564 and +1.151 ns; shift: setup +7.331 ns, hold +0.105 ns | flat-timing, release-1.1 |
| Sweep | 460,000 / `DATAPATHS` cycles, goal sweep_work at most 480,000 | 57,998 cycles at 8 datapaths, 463,984 | lane bench, release-1.1 |
| Estimation | 22,000 cycles in the specification | 20,033 cycles (20,023 in release 1.0) | lane bench, release-1.1 |
| Lane size | about 17,000 cells | 21,817 cells at 8 datapaths (18,923 in release 1.0); the estimator's level store adds 768 flops | lane sign-off run, release-1.1 |
| Top logic | about 12,000 cells | 8,144 cells | top sign-off run, release-1.1 |
| Power | | lane 23.5 mW on the bench workload, top 109.3 mW with four lanes | sign-off runs, release-1.1 |
| Lane bench | mutants 26/30 and 14/20, coverage 90% | 29/30 and 19/20, 100% lines and branches, gate-level runs pass; second draw 27/30 and 19/20 | lane sign-off run, release-1.1; run record: Lane bench for release 1.1 |
| Top bench | the same bars | 29/30 and 18/20, 99.81% lines and 99.53% branches, gate-level runs pass; second draw 28/30 and 20/20 | top sign-off run, release-1.1; run record: Top verification debts |
| Report stamp held while a record waits | precondition of the scheduler change | asserted over 60,000 records, fails with the stamp moved | `make bench-stamp`, `make bench-stamp-case` |
| No unknown control output after reset | four-state simulation | clean at both levels | four-state, release-1.1 |
| Scan | every chain shifts | lane: 4 chains of 867, 867, 866 and 866 flops, 6 lockup latches; top: 4 chains of 458, 457, 458 and 457 on `clk`, 87 on `pclk`, and each lane's 4 through the top's scan pins; all 25 flushed on the routed netlists of both levels | scan-shift, release-1.1 |
| MODCOD at -10 dB Es/N0 | error rate near 1e-4 in the plan | 3.78e-4 (95% interval 2.68e-4 to 5.19e-4) over 100,409 locked windows, release 1.0 3.28e-2; polarity alone bound at 1.13e-4 | estimator comparison run A, listed in `signoff/pending` |

## Closed in this release

- The lane's search (Dacnis-ACQ specification, sections "Interpolation", "Fine frequency search" and "Walsh index and frequency"): a paired first stage on a 12-bit level store, interpolation at the outer hypotheses with the mean score as the missing neighbour, and a refined frequency. Against release 1.0 on the same model windows: -8 dB 0 errors in 20,000 (1.55e-2 before), -12 dB 6.07e-3 (6.37e-2), carriers in the outer bins 7.57e-3 (4.44e-2), strong and saturated windows 0 in 15,660 locked (1.03e-2), no false lock on 55,000 noise windows with either, frequency error 4.26 units RMS (6.65) at -10 dB (run record: Estimator release 1.1).
- A fresh review of the change (design review rows E1 to E8). It found the first rule for the outer hypotheses pulling carriers beyond the outer centres inward (E1), which was changed before implementation, and the half-turn limit that the specification now states (E2).
- The lane bench's modcod run holds windows that release 1.0 decodes wrong and release 1.1 right, windows beyond the outer centres and the new search's corners; it fails on release 1.0's RTL and on the first outer rule.
- The floorplan check holds the frozen lane outline, with a bad case of a taller core.
- The report stamp's stability while a record waits is asserted by a bench of the scheduler and report arbiter (`make bench-stamp`, in CI, seen to fail with the stamp moved).
- The OpenSTA warnings of `make clock-structure` (1,358 of 1,367 a session) came from clock-tree dummy loads with open outputs; the flat design script no longer asks for their nets, and the nine that remain are described in the project checks document.
- Top mutant survivor seed-2 10 is caught by `test=lanes`.

## Open

- MODCOD error rate at -10 dB: 3.78e-4 against the plan's near 1e-4 (`signoff/pending`). The 68 known symbols bound the polarity alone at 1.13e-4, and 15 of the 22 index errors of run A are half-turn aliases of windows whose coarse frequency is about 1,250 units or more off (design review row E2).
- In the outer bins, carriers within 40 units of the sweep's edge (1,240 to 1,280 units beyond an outer centre) decode slightly worse than in release 1.0 (129 errors against 107 in 234 windows, within noise by a sign test), and the MER reads 0.07 to 0.09 dB higher than release 1.0's, its own bias no longer hidden by the frequency error (run record: Estimator release 1.1).
- The top's sign-off counts each lane at 22.5 mW (`macro_mw.acq_lane` in `signoff/dacnis_acq.toml`, the lane's power in run hub-route), below release 1.1's 23.5 mW. A power and IR run on the release-1.1 build with a scratch copy of the configuration at 23.5 mW reads 113.3 mW and 0.319% of drop (limit 1.8%), against the 109.3 mW and 0.317% of the sign-off run. The configuration is to follow at the next sign-off run.
- Mutants, none proved: at the lane the survivors that by reading change no output (the estimator's clock gate, refgen's unreset delay, `step` in the retune walk, `load_y`, and control 98, a sum bit that the retune walk never sets); at the top default 27 and control 101 and 103 (103 is caught by the stamp bench, which does not count for the bars), and seed-2 4 and 15 (run records: Lane bench for release 1.1, Top verification debts).

## Release runs

All from the checkout of run release-1.1 (commit `d4b1553`), after `make signoff`:

| Command | Result |
|---|---|
| `make signoff SIGNOFF_ARGS=--record` | lane SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks; project checks and scan shift pass; `runs/signoff.csv` |
| `signoff run signoff/acq_lane.toml --release` | SIGNOFF PASS, 30 checks (`record` included) |
| `signoff run signoff/dacnis_acq.toml --release` | SIGNOFF PASS, 31 checks (`record` included) |
| `make lane-ports` | 128 rows: every setup figure of the top's own timing on the safe side of flat timing (outputs by at most 0.104 ns, inputs 0.544 ns); early outputs up to 1.70 ns optimistic, so hold across the lane boundary is signed off flat as in release 1.0 (`runs/lane_ports.txt`) |
| `make handoff RUN=release-1.1` | 30 views and their manifest: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode and flat timing reports of both levels; the manifest reads the tree as dirty because `--record` had rewritten `runs/signoff.csv` (`runs/handoff_manifest.txt`) |

## Layout

| Level | Document |
|---|---|
| Specification (the plan) | `doc/spec.rst` |
| Ports, registers, records, collisions | `doc/interface.rst` |
| Constraints, budgets, floorplan figures | `doc/constraints.rst` |
| Design review | `doc/design_review.rst` |
| Project checks | `doc/checks.rst` |
| Integration notes and hand-off views | `doc/integration.rst` |
| Lane abstract and budgets | `doc/lane_abstract.rst` |
| Symbol-port pin order | `doc/symbol_pins.rst` |
| Runs | `runs/runs.rst` and one record a decision |

`rtl/` holds the SystemVerilog (`common/` wrappers, `lane/`, `top/`), `tb/` the two benches, `model/` the Python reference model, `tests/cases/` the generated stimulus, `flow/` and `constraints/` the physical flow, and `signoff/` the sign-off configuration with the specification's locked limits.

## Tools

The build needs the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with NumPy, and the `signoff` command, which is this project's sign-off. Only SIGNOFF PASS from `signoff run` counts as signed off.

## Use

```
make flow            # both levels to GDS, the top with the routed lane's views
make signoff         # flow, the sign-off command at both levels, and the project checks
make pictures        # doc/images from the placed and routed databases
make handoff         # GDS, LEF, Liberty, netlists, SPEF, SDC and flat timing of both levels, with a manifest, in build/handoff
make checks          # the project's checks: stage count, channels, four-state, flat timing, lane clocks
make eco-case        # the ECO stage on a lane with slow cells on its worst paths
make pin-order       # doc/symbol_pins.rst, the symbol-port pin order for the channelizer
make bench-lane      # signoff: lock, design, bench, coverage and mutants of acq_lane
make bench-top       # the same for dacnis_acq
make bench-stamp     # the scheduler and report arbiter alone, with the report stamp asserted
make early-lane      # signoff --early on the placed lane
make model-test      # model self-checks
make cases           # regenerate tests/cases from the model
bash .ci/run         # what CI runs
```

`build/` may be a link to a cache folder. Each flow stage is skipped while the content of its inputs is unchanged.
