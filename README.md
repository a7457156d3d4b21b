# Clarkston-DCU

Clarkston-DCU is the descriptor-cache coherence directory of a data-center GPU.
It watches two snoop channels from the memory fabric, matches each write
against 16 heap windows, looks the line up in a four-bank directory of
twelve 256x128 SRAMs, and sends a targeted invalidation to exactly the shader
clusters that hold the line. A fill tracker poisons fills that cross a write,
and a fence completes only when every invalidation owed before it has been
acknowledged. The block is one flat level, `dcu`, in ASAP7 at 1.0 GHz, built
with OpenROAD-flow-scripts, with full scan in four staggered groups and clock
gating.

![Placed dcu (run 11, make picture): twelve SRAMs in two rows of six with three channels each, the band between them, flops coloured by unit, and the clock entry at the east edge](runs/placed.png)

The design is **not signed off**. Run 11, the frozen RTL and outline, was
routed with no router violation in 1 hour 3 minutes and went through
`signoff` in full in both power configurations. Setup is met in every mode
and corner, and shift timing, DRC, LVS, IR drop, the bench, mutants and
coverage pass. Both configurations end `SIGNOFF OPEN`: the remaining misses
are four hold endpoints (-3.3 ps), the port skew of five port registers
(61.5 ps against 50 ps), one net's slew (321 ps against 320 ps) and nine
unbuffered `scan_in` ports, each listed in `signoff/pending` with its figure.
Utilization is 54.97%, 1.03 points under 56% (run record "Closure run on
the frozen design").

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its figures come from run 11,
built in the main checkout with this flow (`make grt`, `make route` and
`make final` with `NUM_CORES=12`), then `signoff` in both power
configurations and the own checks (`make final-checks`, `make scan-sim`,
`make views`, `make ir-report`, `make hold-margin`) on its final database.
They do not come from a `make signoff` on a clean checkout, which was not
run. The last sign-off of each configuration ran with `--record` and wrote
`runs/signoff.csv`, the figures that later runs are held to.

- Verdicts: `SIGNOFF OPEN` in both configurations (slack, clocks and
  electrical open, each miss in `signoff/pending`); 25 checks pass in each,
  DRC and LVS included.
- Own checks: scan simulation PASS (16 chains, SS and FF, both ends of the
  `scan_en` window, scan DEF traced), views check PASS, IR report PASS,
  four-state run PASS, stagger PASS, SLVT and hold-buffer shares PASS,
  utilization FAIL (54.97%). `make hold-margin` gives its figures and ends
  FAIL on the ECO's 304 swaps and 46 renamed nets, which it reads as
  netlist differences between the two databases. `make checks-bad` saw each
  own check fail on its broken input.
- Hand-off: `make views` builds the GDS, LEF abstract, Liberty models for
  func, shift and capture at SS, TT and FF, the netlist, SPEF at each corner,
  the mode SDCs and the scan DEF in `build/views`. The figures that rest on
  the SRAMs' typical-only model are estimates.
- Open: the items of `signoff/pending`, and the weaknesses below.

## RTL freeze

The RTL is frozen at commit 6e9d5c2 (the snoop match register), with one
later change: the stagger delay line branches so that each step's last cell
drives only its group mux, because run 8's last group 3 delay cell drove a
25 fF wire and its routed steps came out 535 to 649 ps. The outline is fixed
with the freeze (`flow/outline.mk`, made by `flow/floorplan.py`): core
150.120 x 228.960 um (1.53:1), die 154.440 x 233.280 um = 36,027.8 um2,
channels 15.876 um.

## Targets and results

Run 11 figures come from its final database at commit e7e5eb2 (the flow
files are those of commit 17e5c67): sign-off in both power configurations
and the own checks. The bench figures come from sign-off's bench, coverage
and mutant checks on the frozen RTL in the same runs.

| Target | Specification | Measured (run 11) | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | met: func +5.3 ps at SS, +129.8 ps at TT; shift and capture met | sign-off `slack` |
| Hold | met at FF, 10 ps uncertainty, every mode | shift met; func and capture -3.3 ps at FF on 4 endpoints (`scan_in` to a lockup latch or a group 0 chain head) | sign-off `slack` |
| Snoop lookups | 1 per cycle | 99.6 per 100 cycles | bench `test=workload` |
| Invalidations | 1 per cycle | 100 per 100 cycles | bench `test=workload` |
| Snoop to invalidation | at most 8 cycles | 8 cycles | bench `test=latency` |
| Fills | `TRACKER_ENTRIES / 64` per cycle | 37.1 per 100 cycles at 24 entries (0.989 of the target) | bench `test=workload` |
| `TRACKER_ENTRIES` | 24 to 48 | 24 | synthesis, runs 1 and 5 |
| Port budgets | snoop 500 ps, cluster 450 ps, command 350 ps | set as specified; their paths meet setup everywhere and hold but for the 4 `scan_in` endpoints above | sign-off `sdc`, `slack` |
| Port skew | port registers within 5% of the period of the mean | shift met; func 61.5 ps at SS against 50 ps on 5 of 1,870, the retiming flop `scan_retime_6` the worst | sign-off `clocks` |
| Clock pin slew | 60 ps at TT | met | sign-off `clocks` |
| Cells | about 50,000 placed | 49,867 placed; 62,100 at the final database with the tree and 9,564 hold buffers | `make cells-check` |
| Utilization | 56% of the core less the macros | 54.97% (77.0% counting the macros) | `make final-checks` |
| Outline | about 1.5:1 | 1.53:1, die 36,027.8 um2 | `flow/outline.mk` |
| Pin edges, layers | snoop south, cluster north, command west, scan east; signals M1 to M7 | 386 ports on their edges; signals on M2 to M7, M8 and M9 power only | `make final-checks`, sign-off `routing` |
| SLVT | at most 28% of cells | 8.5% | `make final-checks` |
| Hold buffers | under 8% of cell area | 9,564 cells, 697.2 um2, 7.35% | `make final-checks` |
| Stagger | 0.5 ns between groups | 478.0, 496.3, 493.0 ps at TT at the group mux inputs (routed, extracted), group 3 at 2,284 ps at SS; at the flops 273, 471 and 395 ps | `make final-checks`, `doc/scan_chains.rst` |
| Chains | 16, within 5% inside a group, lockup latch at each group crossing | 701 to 702, 689, 673 and 722 flops; 12 lockup latches | `make final-checks` |
| Scan | shift simulation through every chain | PASS at SS and FF, both ends of the `scan_en` window; 1,920 of 22,310 captured bits (SRAM read data) unknown and not compared | `make scan-sim` |
| IR drop, functional | 3% at 1.25 times the burst peak, 4 mW a SRAM | 94.28 mW; VDD 2.365% (16.6 mV) at the peak, 2.96% at 1.25 times; VSS 0.826% | sign-off `power`, `ir`; `make ir-report` |
| IR drop, shift | 3% with every flop toggling each shift cycle | 26.85 mW; VDD 0.759% (5.3 mV), VSS 0.354%; 1.000 toggles per flop and pulse | sign-off `power`, `ir`; `make ir-report` |
| DRC, LVS | no class beyond a stock block's | pass, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 443 of 443 lines, 213 of 213 branches | sign-off `coverage` |
| Detailed routing | inside one session | 1 hour 3 minutes, 6 iterations (run 8: 3 hours 32 minutes) | run 11 |

TRACKER_ENTRIES: the first synthesis at 32 entries gave 54,430 cells, already
over the planned 50,000 placed, so the tracker was set to the smallest allowed
size, 24. At 48 entries the workload reached 0.576 fills per cycle against
0.75, so sizes above 32 do not meet the scaled fill rate (see the
specification, Verification).

The design is flat, so sign-off's flat timing across a hierarchy does not
apply.

## Sign-off

`signoff run signoff/dcu.toml` (functional power case) and
`signoff run signoff/dcu.toml -D variant=shift` (shift power case) on run
11's final database, in full. Both configurations share every check but
power and IR.

| Check | Functional case | Shift case | Pending item |
|---|---|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass | pass | |
| size, equiv, rtl, structure, crossings | pass | pass | |
| placement, macros, grid, routing | pass | pass | |
| power | pass, 94.28 mW | pass, 26.85 mW | |
| ir | pass, VDD 2.365% | pass, VDD 0.759% | |
| drc, lvs | pass | pass | |
| corners, parasitics, sdc, constrained, exceptions, goals | pass | pass | |
| slack | fail: hold -3.3 ps at FF, 4 endpoints | same | `dcu:slack:hold/*` |
| clocks | fail: func port skew 61.5 ps | same | `dcu:clocks:port_skew/func/*` |
| electrical | fail: slew 321.4 ps, 9 `scan_in` ports unbuffered | same | `dcu:electrical:*` |
| record | N/A in the recording run; `runs/signoff.csv` written | same | |
| frozen, antenna, rebuilt, levels, faults | N/A | N/A | |
| verdict | `SIGNOFF OPEN` | `SIGNOFF OPEN` | |

## Open items and known weaknesses

- The four hold endpoints, the nine `scan_in` ports and the slew net need
  cells that the threshold-voltage ECO cannot give. An ECO with buffers and
  incremental routing was tried and stopped, because its detailed route went
  through every net again. The next run buffers every `scan_in` port in the
  tree step and repairs slew before routing.
- The ECO stage is threshold-voltage swaps only: `repair_timing` on the
  routed database with the extracted SPEF stopped on signal 11.
- Port skew in func: the worst port register, the retiming flop
  `scan_retime_6`, sits 62 ps ahead of the `core_clk` mean at SS. Slowing them would cost the tail-to-retime hold
  (1.9 ps at FF).
- The stagger at the flops is 273, 471 and 395 ps at TT, since group 0 runs
  through its root buffer and a deeper tree while groups 1 to 3 run through
  their muxes; the steps of the delay line itself are 478 to 496 ps.
- The tree step's group balance did not hold to routing: the clock report
  (placement parasitics on the final database) reads the group means 31.3
  ps apart at FF and 49.4 ps at SS against 10 and 20 ps, and the skew inside
  groups 2 and 3 is 157 and 136 ps at SS against 120 ps. Inside the tree
  step, slew and SS arrival readings did not match a fresh session.
- Utilization came out 1.03 points under 56%, because the tree needed fewer
  hold buffers than the outline allowed for.
- `HOLD_SLACK_MARGIN` stays 20 ps in this run; run 11's comparison of global
  route with the routed database gives 30 ps for the next one
  (`make hold-margin`).
- The scan simulation leaves 9% of the captured bits unchecked: flops that
  capture SRAM read data, which the kit model drives unknown after a clock
  with the chip enable low.
- Mutant 104 of the draw (the zero test of the older-snoop count in
  `dcu_cp` stuck at 0) survives. `make cp-proof` proves with PDR that it
  changes no output of `dcu_cp` given the window's pop rule, which it also
  proves; `make cp-proof-bad` shows the proof failing on real changes.
- The pipeline model's check takes 224 s of its 300 s limit on two threads
  (`make model`).
- The random runs check invalidation masks against bounds, since the exact
  masks do not follow from the port events (interface specification,
  Checking at the ports).
- At 48 tracker entries the unit reaches 0.576 fills per cycle, not the 0.75
  that the entries allow; the unit is built with 24.
- The window match is placed in the west end of the band rather than its
  south side, since no region holds it there.
- Sign-off was not run from a clean checkout with `make signoff`. The flow's
  default thread count is now the 12 that run 11 used, since a run repeats
  exactly only at one count; a rebuild at another count can differ.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang front end,
Verilator, Icarus Verilog, KLayout, SymbiYosys (`sby`, for `make cp-proof`)
and Python 3. `make model` also needs Debian's `rumur` package, which it
does not install.

## Test command

    make ci

It runs, in order and stopping nothing early:

1. `signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants`:
   the testbench (11 runs), coverage and mutants.
2. `make xcheck`: a four-state Icarus simulation in which no control output is
   unknown after reset.
3. `make ci-place`: synthesis, floorplan, scan swap, global placement, scan
   stitching and detailed placement, then checks of every mode's constraints
   (an unconstrained endpoint, a constraint that matches nothing, an illegal
   macro or an unconnected supply fails) and the floorplan and scan check.
4. `make signoff-early`: `signoff run --early` on the placed database.
5. `make cells-check` and `make stagger`: SLVT and hold-buffer shares, and
   the stagger steps at TT, SS and FF.

The last line counts the steps, for example `ci: 6 passed, 0 failed`. It takes
about 45 minutes. `make checks-bad` shows each of the project's
own checks failing on a broken input.

## Other targets

| Target | What it does |
|---|---|
| `make bench` | the testbench alone through `signoff` |
| `make model` | the two Murphi models of the protocol and the bank pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages; `make outline` derives the outline again |
| `make shift-hold` | hold in shift with the stagger as ideal latency |
| `make picture` | the placed picture in runs/ |
| `make cts`, `make grt`, `make route`, `make final` | later flow stages, to the routed database and GDS |
| `make eco` | the timing ECO on the routed database (threshold voltage swaps with extracted parasitics); `make final` runs it |
| `make hold-margin` | change of every endpoint's slack from global route to the routed, extracted database, and the hold margin it gives (`make hold-margin-bad`) |
| `make cp-proof` | the PDR proof that surviving mutant 104 changes no output of `dcu_cp` (`make cp-proof-bad` on real changes) |
| `make fence-bad` | the bench on RTL whose fence completes early, which must fail |
| `make chain-doc` | copies the chain and group table of the views to `doc/scan_chains.rst` |
| `make ir-report` | power and IR of both power cases from sign-off's folders, with the shift toggles counted along the chains (`make ir-report-bad`) |
| `make clock-report` | clock latency and skew by stagger group and at the SRAM clock pins |
| `make scan-sim` | the scan simulation through every chain of the final netlist, with the scan DEF's chains traced (`make scan-sim-bad` on a broken chain file and DEF) |
| `make final-checks` | utilization, row density, groups and chains, cell shares, stagger steps and the four-state run on the final database and netlist (`make final-checks-bad`) |
| `make views` | the hand-off views in `build/views`, checked against each other (`make views-check-bad`) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff` in both power configurations (`signoff run signoff/dcu.toml` and `-D variant=shift`) and the own checks above; the last line counts the steps |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/cases/` | generated cases of the bench and the bad inputs of the own checks |
| `flow/` | ORFS configuration, constraints by mode in `flow/sdc/`, hook scripts |
| `scripts/` | CI steps and the own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, review, models |
| `runs/` | run table, run records and the placed picture |

## Documents

In `doc/`: the Clarkston-DCU specification (structure, sizes, clocking, timing
exceptions with their proofs, floorplan and power grid), the Clarkston-DCU
interface (ports, registers, command packets, meeting cases, reset and the
test protocol), the design review, the protocol models, the integration
notes, and the scan chain and stagger group definition
(`doc/scan_chains.rst` and `doc/scan_chains.csv`, generated by
`make chain-doc` from the final database).
