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

The design is not signed off. Release 1.1 (commit f4a7e82, tag `v1.1`) is
built by run 17, `make signoff` on a clean checkout with an empty build
folder. `signoff` passes every check in both power configurations on its
final database (sign-off table below), but the own final checks fail on
utilization: 54.8% of the core less the macros, against 56% with the
floorplan check's one-point bound. The cause is fewer hold buffers on the
outline frozen at RTL freeze (8,756 in run 17; run 14 had 9,577 and
55.0%), and no logic may be added to reach a size. That miss stands in
`signoff/pending` under `final-checks`, and while the row stands the design
is not signed off. Run 17's own sign-off step also did not pass by itself:
it ended `SIGNOFF FAIL` on `record` alone, as its `runs/signoff.csv` held
figures from older runs, and the `SIGNOFF PASS` in the table comes from
sign-off run again on the same final database with the record renewed.

## RTL freeze

The RTL is frozen at commit 6e9d5c2 (the snoop match register), with two
later changes. The stagger delay line branches so that each step's last cell
drives only its group mux, because run 8's last group 3 delay cell drove a
25 fF wire and its routed steps came out 535 to 649 ps. And a third stage of
the reset synchronizer gates the six handshake outputs (`snp0_ready`,
`snp1_ready`, `fill_ready`, `cp_req_ready`, `inv_valid`, `cp_rsp_valid`), so
that they fall as soon as `core_rst_n` falls and no transfer completes at
the edge that resets the logic behind them; the units' handshake logic reads
the gated values. The second change went in with run 16, a new run from the
RTL, which also builds the denser M8 and M9 mesh that the bump array needs.
The outline is fixed with the freeze (`flow/outline.mk`, made by
`flow/floorplan.py`): core 150.120 x 228.960 um (1.53:1), die 154.440 x
233.280 um = 36,027.8 um2, channels 15.876 um.

## Targets and results

Run 17 figures come from its final database, built by `make signoff` on a
clean checkout (see above), and from the sign-off runs and own checks that
it ran. The bench figures come from sign-off's bench, coverage and mutant
checks on the same RTL in the same runs.

| Target | Specification | Measured (run 17) | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | met: func +0.5 ps at SS (`scan_in[12]` to `scan_lockup_12/D`), +73.0 ps at TT; shift and capture +1.2 ns | sign-off `slack` |
| Hold | met at FF, 10 ps uncertainty, every mode | met: func and capture +5.6 ps at FF, shift +10.9 ps | sign-off `slack` |
| Snoop lookups | 1 per cycle | 99.6 per 100 cycles | bench `test=workload` |
| Invalidations | 1 per cycle | 100 per 100 cycles | bench `test=workload` |
| Snoop to invalidation | at most 8 cycles | 8 cycles | bench `test=latency` |
| Fills | `TRACKER_ENTRIES / 64` per cycle | 37.1 per 100 cycles at 24 entries (0.989 of the target) | bench `test=workload` |
| `TRACKER_ENTRIES` | 24 to 48 | 24 | synthesis, runs 1 and 5 |
| Port budgets | snoop 500 ps, cluster 450 ps, command 350 ps | set as specified and met | sign-off `sdc`, `slack` |
| Port skew | port registers within 5% of the period of the mean | met: func 49.6 ps at SS (`scan_lockup_8`), 39.7 at TT, 35.9 at FF against 50 ps (1,873 port registers); shift met | sign-off `clocks` |
| Clock pin slew | 60 ps at TT | met, 45.9 ps | sign-off `clocks` |
| Data slew | the Liberty limits | met | sign-off `electrical` |
| Cells | about 50,000 placed | 51,660 at synthesis; 61,808 at the final database with the tree and 8,756 hold buffers | sign-off `size` |
| Utilization | 56% of the core less the macros | missed: 54.8% (76.9% counting the macros), below the 1 point bound; in `signoff/pending` as `final-checks` | `make final-checks` |
| Outline | about 1.5:1 | 1.53:1, die 36,027.8 um2 | `flow/outline.mk` |
| Pin edges, layers | snoop south, cluster north, command west, scan east; signals M1 to M7 | ports on their edges; signals on M2 to M7, M8 and M9 power only | `make final-checks`, sign-off `routing` |
| SLVT | at most 28% of cells | 9.3% | `make final-checks` |
| Hold buffers | under 8% of cell area | 8,756 cells, 638.3 um2, 6.75% | `make final-checks` |
| Stagger | 0.5 ns between groups | 479.1, 492.0 and 501.4 ps at TT (extracted), group 3 at 2,292 ps at SS | `make final-checks` |
| Chains | 16, within 5% inside a group, lockup latch at each group crossing | 701 to 702, 689, 673 and 722 flops | `make final-checks` |
| Scan | shift simulation through every chain | PASS at SS and FF, both ends of the `scan_en` window; 1,920 of 22,310 captured bits unknown and not compared | `make scan-sim` |
| IR drop, functional | 3% at 1.25 times the burst peak, 4 mW a SRAM | 94.25 mW; VDD 1.263% (8.8 mV) at the peak, 1.579% at 1.25 times it; VSS 1.349% (9.4 mV), 1.686% | sign-off `power`, `ir` |
| IR drop, shift | 3% with every flop toggling each shift cycle | 27.07 mW; VDD 0.487% (3.4 mV), VSS 0.493% (3.5 mV); 1.000 toggles per chain cell and pulse (`make ir-report`) | sign-off `power`, `ir` |
| DRC, LVS | no class beyond a stock block's | pass, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% of lines and branches | sign-off `coverage` |
| Detailed routing | inside one session | 1 hour 31 minutes in the route stage, then the ECO's full new route (1 hour 46 minutes for the whole buffer ECO); 4 hours 1 minute from the RTL to the final database | run 17 |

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

`make signoff` on a clean checkout (run 17) ran
`signoff run signoff/dcu.toml` (functional power case) and
`signoff run signoff/dcu.toml -D variant=shift` (shift power case) on its
final database, in full. Both ended `SIGNOFF FAIL` with 28 checks passed
and only `record` failing, since the exception and endpoint counts and the
wire length had moved from the `runs/signoff.csv` of that checkout. With
those figures renewed (commit 011120a), sign-off ran again in full in both
configurations on the same final database; that run gives the table. Both
configurations share every check but power and IR. `signoff/pending` holds
one row, the project's own `final-checks` (utilization, above).

| Check | Functional case | Shift case |
|---|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass | pass |
| size, equiv, rtl, structure, crossings | pass | pass |
| placement, macros, grid, routing | pass | pass |
| power | pass, 94.25 mW | pass, 27.07 mW |
| ir | pass, VSS 1.349%, VDD 1.263% | pass, VSS 0.493%, VDD 0.487% |
| drc, lvs | pass | pass |
| slack | pass: setup +0.5 ps func SS, hold +5.6 ps func FF | same |
| clocks | pass: func port skew 49.6 ps at SS | same |
| electrical | pass | pass |
| corners, parasitics, sdc, constrained, exceptions, goals | pass | pass |
| record | pass, against the renewed `runs/signoff.csv` | same |
| frozen, antenna, rebuilt, levels, faults | N/A | N/A |
| verdict | `SIGNOFF PASS`, 29 passed | `SIGNOFF PASS`, 29 passed |

`runs/signoff.csv` holds run 13's figures for the bench, size, area,
power and slack, and run 16's for the exceptions, endpoint counts and wire
length. It was not written from run 17.

## Release notes

Release 1.1 is commit f4a7e82 (tag `v1.1`), built by run 17. It is not
signed off: the own final checks fail on utilization (54.8% against 56%
with a one-point bound, from fewer hold buffers on the outline frozen at RTL
freeze), which stands in `signoff/pending` under `final-checks`, and run
17's `make signoff` passed `signoff` only once its record was renewed (see
above). Against release 1.0 and the signed-off database of runs 13 and 14,
it changes what the top sees as follows:

- `snp0_ready`, `snp1_ready`, `fill_ready`, `cp_req_ready`, `inv_valid` and
  `cp_rsp_valid` fall as soon as `core_rst_n` falls (interface
  specification, Reset).
- The block sits on one 50 um bump array with VDD and VSS alternating, at
  the position that the integration notes give (Power), and its M8 and M9
  pins are 1.8 um straps at a 6 um pitch per net.
- The shift constraints in the views hold `scan_en` through the stagger
  select and the SRAM chip enables, so every register behind a clock gate
  is timed in shift, and bound `scan_en` by a 4.0 ns maximum delay.
- Thirteen tracker registers on `fill_valid` paths are clocked one or two
  buffers later than their leaf (useful skew), within 42 ps of the mean.
- The signal pins keep their edges and layers, but sit at other places
  along them, since the pin placer follows the new placement (integration
  notes, Pins).

Release 1.0 is commit fdc4317 (tag `v1.0`), built by run 11 in the main
checkout with this flow (`make grt`, `make route` and `make final` with
`NUM_CORES=12`), not by `make signoff` on a clean checkout. `signoff` ended
`SIGNOFF OPEN` in both configurations, with hold, port skew, data slew,
port buffers, utilization and the hold margin comparison open, so it was
not signed off either.

## Open items and known weaknesses

- Run 17 meets setup by 0.5 ps at SS and port skew by 0.4 ps
  (`scan_lockup_8`, 49.6 ps against 50), so any change to the flow or its
  inputs can tip them. The buffer ECO's edits are judged before the new
  route, with the new nets unextracted (run record "Useful skew and
  margins in the buffer ECO").
- The ECO's first swap pass makes the clock buffers on a failing path SLVT
  along with its data cells, which moves the register that a port budget
  counts from in its own session (16 ps on run 16). A version that leaves
  clock cells out crashed in OpenSTA and was not carried into the flow.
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
  hour 28 minutes in run 16, 1 hour 3 minutes in run 14). `make signoff`
  from a clean checkout took 4 hours 50 minutes at 12 threads in run 17.
- The SRAM taps of bank 2's tag macros were 48.2 and 49.4 ps ahead of their
  bank registers' mean at FF in the clock report at global route, under the
  50 ps that the clock section asks for. On run 13's final database with its
  extracted SPEF (`make clock-report CLOCK_SPEF=...`) every SRAM tap is 66.9
  to 91.9 ps ahead at FF.
- The stagger at the flops is 260, 463 and 428 ps at TT in run 17, since
  group 0 runs through its root buffer and a deeper tree while groups 1 to 3
  run through their muxes; the steps of the delay line itself are 479.1 to
  501.4 ps.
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
  trials"). `main` keeps run 14's tree step; trial 15e's scripts were not
  carried into this repository and are described in that record only. The
  clock report was not run on runs 16 and 17.
- Utilization is 54.8% in run 17, below the floorplan check's one-point
  bound around 56%, with 8,756 hold buffers (run 14: 55.0% with 9,577); it
  stands in `signoff/pending` under `final-checks`. The frozen outline
  leaves no margin, so any tree or hold repair that needs fewer buffers
  takes the block below the bound.
- The pin placer sets each signal pin's place inside its edge's region
  (`flow/scripts/io_pins.tcl`) from the placement of the run, so a run that
  changes the netlist moves pins along their edges: run 16 moved them
  against run 13, and run 17 has run 16's. No pin placement is fixed for
  the top, which must read the abstract of the release that it takes.
- `HOLD_SLACK_MARGIN` stays 20 ps. `make hold-margin` on runs 12 and 13
  gives 45 ps from the 1st percentile of the hold change between global
  route and the first routed database (run 11: 30 ps), most of it on scan
  enable pins with slack to spare; the hold buffers are already 7.35% of the
  cell area against 8%. It does not compare the ECO's new route.
- The scan simulation leaves 1,920 of the 22,310 captured bits (8.6%)
  unchecked in runs 16 and 17, since they are unknown in its reference capture (run
  11 also had 1,920, all flops that capture SRAM read data, which the kit
  model drives unknown after a clock with the chip enable low; runs 12 to
  14 had 2,304). The simulation does not name the flops behind the count.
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
| `make eco` | the ECO stage on the routed database: threshold voltage swaps with extracted parasitics, then the buffer ECO (input buffers, slew, late taps, clock buffers for setup, hold) with a new detailed route and a second swap pass when it changes anything (`ECO_ROUTE=0` leaves it out); `make final` runs it |
| `make hold-margin` | change of every endpoint's slack from global route to the routed, extracted database, and the hold margin it gives (`make hold-margin-bad`) |
| `make cp-proof` | the PDR proof that surviving mutant 105 changes no output of `dcu_cp` (`make cp-proof-bad` on real changes) |
| `make fence-bad` | the bench on RTL whose fence completes early, which must fail |
| `make chain-doc` | copies the chain and group table of the views to `doc/scan_chains.rst` |
| `make ir-report` | power and IR of both power cases from sign-off's folders, with the shift toggles counted along the chains (`make ir-report-bad`) |
| `make clock-report` | clock latency and skew by stagger group and at the SRAM clock pins, with placement parasitics or a SPEF (`CLOCK_ODB`, `CLOCK_SDC`, `CLOCK_SPEF`) |
| `make scan-sim` | the scan simulation through every chain of the final netlist, with the scan DEF's chains traced (`make scan-sim-bad` on a broken chain file and DEF) |
| `make final-checks` | utilization, row density, groups and chains, cell shares, stagger steps and the four-state run on the final database and netlist (`make final-checks-bad`) |
| `make views` | the hand-off views in `build/views` (GDS, LEF abstract, Liberty models for func, shift and capture at SS, TT and FF, netlists, SPEF at each corner, the mode SDCs and the scan DEF), checked against each other (`make views-check-bad`) |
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
