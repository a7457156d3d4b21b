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

The block is signed off. Run 14 is `make signoff` on a clean checkout of
commit d422d30 with an empty build folder: it rebuilt the block from the
RTL to GDS, ECO stage included, and `signoff` ends `SIGNOFF PASS` in both
power configurations (29 checks passed in each) with an empty
`signoff/pending`, and the project's own checks pass (scan simulation,
final checks, hand-off views). It reproduced run 13's database and figures
exactly (run record "Clean checkout sign-off"): setup +10.3 ps at SS, hold
+0.1 ps at FF, port skew 41.5 ps against 50 ps. Sign-off's release bars
pass as well. Release 1.0 (run 11) stays the tagged release.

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

Run 14 figures come from its final database, built by `make signoff` on a
clean checkout (see above), and from the sign-off runs and own checks that
`make signoff` ran on it; `make ir-report` read its two sign-off folders.
Where a source below was not part of `make signoff`, the figure is run
13's, whose final database run 14 reproduced byte for byte (DEF, netlist,
SDC; SPEF and GDS but for their time stamps). The bench figures come from
sign-off's bench, coverage and mutant checks on the frozen RTL in the same
runs.

| Target | Specification | Measured (run 14) | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | met: func +10.3 ps at SS, +95.9 ps at TT; shift and capture +1.2 ns | sign-off `slack` |
| Hold | met at FF, 10 ps uncertainty, every mode | met: func +0.1 ps and capture +0.1 ps at FF, shift +5.1 ps | sign-off `slack` |
| Snoop lookups | 1 per cycle | 99.6 per 100 cycles | bench `test=workload` |
| Invalidations | 1 per cycle | 100 per 100 cycles | bench `test=workload` |
| Snoop to invalidation | at most 8 cycles | 8 cycles | bench `test=latency` |
| Fills | `TRACKER_ENTRIES / 64` per cycle | 37.1 per 100 cycles at 24 entries (0.989 of the target) | bench `test=workload` |
| `TRACKER_ENTRIES` | 24 to 48 | 24 | synthesis, runs 1 and 5 |
| Port budgets | snoop 500 ps, cluster 450 ps, command 350 ps | set as specified and met | sign-off `sdc`, `slack` |
| Port skew | port registers within 5% of the period of the mean | met: func 41.5 ps at SS, 29.6 at TT, 31.6 at FF against 50 ps (1,870 port registers); shift met | sign-off `clocks` |
| Clock pin slew | 60 ps at TT | met, 47.7 ps | sign-off `clocks` |
| Cells | about 50,000 placed | 49,885 placed; 62,159 at the final database with the tree and 9,577 hold buffers | `make cells-check`, sign-off `size` |
| Utilization | 56% of the core less the macros | 55.0% (77.1% counting the macros), within the 1 point bound | `make final-checks` |
| Outline | about 1.5:1 | 1.53:1, die 36,027.8 um2 | `flow/outline.mk` |
| Pin edges, layers | snoop south, cluster north, command west, scan east; signals M1 to M7 | 386 ports on their edges; signals on M2 to M7, M8 and M9 power only | `make final-checks`, sign-off `routing` |
| SLVT | at most 28% of cells | 8.4% | `make final-checks` |
| Hold buffers | under 8% of cell area | 9,577 cells, 698.2 um2, 7.35% | `make final-checks` |
| Stagger | 0.5 ns between groups | 478.0, 496.7, 493.6 ps at TT at the group mux inputs (routed, extracted), group 3 at 2,286 ps at SS; at the flops 266, 481 and 407 ps | `make final-checks`, `doc/scan_chains.rst` |
| Chains | 16, within 5% inside a group, lockup latch at each group crossing | 701 to 702, 689, 673 and 722 flops; 12 lockup latches | `make final-checks` |
| Scan | shift simulation through every chain | PASS at SS and FF, both ends of the `scan_en` window; captured SRAM read data bits unknown and not compared | `make scan-sim` |
| IR drop, functional | 3% at 1.25 times the burst peak, 4 mW a SRAM | 94.39 mW; VDD 2.363% (16.5 mV) at the peak, 2.953% at 1.25 times it; VSS 0.821% | sign-off `power`, `ir`; `make ir-report` |
| IR drop, shift | 3% with every flop toggling each shift cycle | 26.90 mW; VDD 0.759% (5.3 mV), VSS 0.393%; 1.000 toggles per flop and shift cycle | sign-off `power`, `ir`; `make ir-report` |
| DRC, LVS | no class beyond a stock block's | pass, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 443 of 443 lines, 213 of 213 branches | sign-off `coverage` |
| Detailed routing | inside one session | 1 hour 4 minutes in the route stage, then 1 hour 3 minutes in the ECO's full new route; 2 hours 49 minutes from the RTL to the final database, about 3 hours 20 minutes to the end of `make signoff` | run 14 |

TRACKER_ENTRIES: the first synthesis at 32 entries gave 54,430 cells, already
over the planned 50,000 placed, so the tracker was set to the smallest allowed
size, 24. The tracker bounds the fill rate at `TRACKER_ENTRIES / 64` per
cycle. Beside one snoop hit per cycle over both channels, the workload run
(`tb/run.sh "+test=workload"` with `TRACKER_ENTRIES` set in `rtl/dcu_pkg.sv`)
prints `fill_rate_pct` 37.1 at 24 entries against a bound of 37.5, and 56.9
at 48 entries against 75.0, where it fails its check of 0.97 of the bound.
The rate with fills alone has no bench run and was not measured (see the
specification, Verification).

The design is flat, so sign-off's flat timing across a hierarchy does not
apply.

## Sign-off

`make signoff` on a clean checkout (run 14) ran
`signoff run signoff/dcu.toml` (functional power case) and
`signoff run signoff/dcu.toml -D variant=shift` (shift power case) on its
final database, in full, with eight threads each, one after the other, and
an empty `signoff/pending`. Both configurations share every check but
power and IR.

| Check | Functional case | Shift case |
|---|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass | pass |
| size, equiv, rtl, structure, crossings | pass | pass |
| placement, macros, grid, routing | pass | pass |
| power | pass, 94.39 mW | pass, 26.90 mW |
| ir | pass, VDD 2.363% | pass, VDD 0.759% |
| drc, lvs | pass | pass |
| slack | pass (69 items) | pass (69 items) |
| clocks | pass (21 items), func port skew 41.5 ps | pass (21 items) |
| electrical | pass (19 items) | pass (19 items) |
| corners, parasitics, sdc, constrained, exceptions, goals, record | pass | pass |
| frozen, antenna, rebuilt, levels, faults | N/A | N/A |
| verdict | `SIGNOFF PASS`, 29 passed | `SIGNOFF PASS`, 29 passed |

Every figure equals run 13's. Run 13's `--record` runs wrote
`runs/signoff.csv`, which run 14's record check compares against. Both
configurations of run 14 also ran with `--release` (six threads each),
which applies the release bars: `SIGNOFF PASS`, 29 passed in each. No
release was tagged from run 14; release 1.0 stays the tagged one, and the
integration notes now describe run 13's database, which run 14 reproduced.

## Open items and known weaknesses

- Hold at FF in func and capture is met by 0.1 ps (sign-off, runs 13 and
  14). The
  ECO's threshold voltage pass after the new route read +0.7 ps at FF and
  found nothing to swap.
- Four `u_cp` port registers sat one clock level deeper than their
  neighbours, behind a leaf that the tree step split for clock pin slew
  (57.2 ps from the mean at SS in run 12). The ECO now feeds that split
  buffer from one level higher; the tree step itself (`cts_post.tcl`) still
  adds the level, so a new run from the tree needs the same ECO. Trial 15e
  of the tree step clones such leaves at their own level instead (see
  below).
- The router's incremental mode did not finish on the routed database (it
  stopped on a pin without an access point, away from the edits, in runs 12
  and 13), so the ECO clears every signal wire and routes in full again (1
  hour 3 minutes in run 14). `make signoff` from a clean checkout takes
  about 3 hours 20 minutes at 12 threads.
- The SRAM taps of bank 2's tag macros were 48.2 and 49.4 ps ahead of their
  bank registers' mean at FF in the clock report at global route, under the
  50 ps that the clock section asks for. On run 13's final database with its
  extracted SPEF (`make clock-report CLOCK_SPEF=...`) every SRAM tap is 66.9
  to 91.9 ps ahead at FF.
- The stagger at the flops is 266, 481 and 407 ps at TT, since group 0 runs
  through its root buffer and a deeper tree while groups 1 to 3 run through
  their muxes; the steps of the delay line itself are 478 to 497 ps.
- The clock section's targets are missed on the signed-off database (run
  13's clock report on its extracted SPEF): the group means are 13.6 ps
  apart at FF and 26.3 ps at SS against 10 and 20 ps, the skew inside the
  groups is 78.6, 39.1, 146.3 and 86.6 ps at SS against 120 ps, and the
  lockup latch of chain 8 is 69.0 ps from the group 0 mean at SS against
  50 ps (it is 41.5 ps or less from the whole domain's mean, which sign-off
  holds to 50). Run 15 found two causes in the tree step. It read clock
  arrivals as pin properties, which take every tag at a pin; the `scan_en`,
  `scan_in` and `test_mode` paths into the clock muxes carry later ones, so
  its SS means were 300 to 400 ps late and the SS half of the group balance
  was blind. And its slew step split far-spread leaves one level lower, up
  to twice, which put group 2's latest registers about 100 ps after the
  group mean. Trial 15e (arrivals read from the clock paths, leaves cloned
  at their own level, a late subtree's delay buffer taken out) reached the
  group mean targets at the tree step (5.3 and 9.1 ps apart) and cut group
  2's skew to 106.9 ps and the hold buffers to 6.92%, but was only taken to
  global route, where it misses hold at FF by 3.8 ps on one pin, group 0's
  skew stays 129.6 ps, the taps stay up to 57.8 ps early at SS, and
  utilization falls to 54.7%, below the bound (run record "Tree step
  trials"). `main` keeps run 14's tree step; trial 15e's scripts are on the
  branch `tree-step`.
- Utilization is 55.0% (runs 13 and 14; 55.01% in run 12), inside the one
  point bound by 0.01 point, so a tree or hold repair that needs fewer
  buffers takes the block below the bound on the frozen outline.
- `HOLD_SLACK_MARGIN` stays 20 ps. `make hold-margin` on runs 12 and 13
  gives 45 ps from the 1st percentile of the hold change between global
  route and the first routed database (run 11: 30 ps), most of it on scan
  enable pins with slack to spare; the hold buffers are already 7.35% of the
  cell area against 8%. It does not compare the ECO's new route.
- The scan simulation leaves 2,304 of the 22,310 captured bits (10.3%)
  unchecked in runs 12 to 14, since they are unknown in its reference
  capture. In run 11 they were 1,920, all flops that capture SRAM read
  data, which the kit model drives unknown after a clock with the chip
  enable low; the simulation does not name the flops behind the later
  count.
- Mutant 105 of the draw (the zero test of the older-snoop count in
  `dcu_cp` stuck at 0) survives. `make cp-proof` proves with PDR that it
  changes no output of `dcu_cp` given the window's pop rule, which it also
  proves; `make cp-proof-bad` shows the proof failing on real changes.
- The pipeline model's check takes 224 s of its 300 s limit on two threads
  (`make model`).
- The random runs check invalidation masks against bounds, since the exact
  masks do not follow from the port events (interface specification,
  Checking at the ports).
- At 48 tracker entries the workload run takes 0.569 fills per cycle beside
  one snoop hit per cycle over both channels, against the 0.75 that the
  entries allow, and fails its fill rate check. The unit is built with 24.
- The window match is placed in the west end of the band rather than its
  south side, since no region holds it there.
- The flow's default thread count is the 12 that runs 11 to 14 used, since
  a run repeats exactly only at one count; a rebuild at another count can
  differ.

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
| `make eco` | the ECO stage on the routed database: threshold voltage swaps with extracted parasitics, then the buffer ECO with a new detailed route and a second swap pass when it changes anything (`ECO_ROUTE=0` leaves it out); `make final` runs it |
| `make hold-margin` | change of every endpoint's slack from global route to the routed, extracted database, and the hold margin it gives (`make hold-margin-bad`) |
| `make cp-proof` | the PDR proof that surviving mutant 105 changes no output of `dcu_cp` (`make cp-proof-bad` on real changes) |
| `make fence-bad` | the bench on RTL whose fence completes early, which must fail |
| `make chain-doc` | copies the chain and group table of the views to `doc/scan_chains.rst` |
| `make ir-report` | power and IR of both power cases from sign-off's folders, with the shift toggles counted along the chains (`make ir-report-bad`) |
| `make clock-report` | clock latency and skew by stagger group and at the SRAM clock pins, with placement parasitics or a SPEF (`CLOCK_ODB`, `CLOCK_SDC`, `CLOCK_SPEF`) |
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
