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

![Placed dcu: twelve SRAMs in two rows with their channels, the band between](runs/placed.png)

The design is **not signed off**. Run 8 took it from synthesis through the
clock tree and global route with no overflow (run record "Clock tree with
SRAM clock buffers, repair and global route"). Its detailed routing was
stopped in the third iteration (5,189 violations after the second, 33 and
47 minutes for the first two), so the GDS and the full `signoff` run in both power
configurations are the next work. The largest misses so far are setup at SS
on the clock-gate enables of the bank queues and the tracker, whose gates
clock well ahead of their registers (-90.5 ps at global route), and the hold
of the scan retiming flops (-49.2 ps).

## RTL freeze

The RTL is frozen at commit 6e9d5c2 (the snoop match register). That change
came from run 8's tree: the enables of the bank-queue, tracker and
snoop-input clock gates missed setup by up to 208.5 ps before repair,
because their logic ran from the snoop head through the window match (about
830 ps at SS) while the gates clock ahead of their registers. With the match
registered, run 9's setup repair after the tree started at -100.6 ps on 109
endpoints instead of 770 and ended with none. Later RTL changes need a
reason from a report, a review or a failing test.

The outline is fixed with the freeze, from run 9's synthesized area and the
growth that run 8 measured (`flow/outline.mk`, made by `flow/floorplan.py`):

| | |
|---|---|
| Core | 150.120 x 228.960 um = 34,371.5 um2, 1.53:1 |
| Die | 154.440 x 233.280 um = 36,027.8 um2 |
| Channels | 15.876 um |
| Utilization as the plan defines it | 56.3% at run 9's global route (9,723.8 um2 of cells and 142.2 um2 of taps over 17,517.7 um2) |

## Targets and results

Figures come from run 8 (run record "Clock tree with SRAM clock buffers,
repair and global route"), at the stage that the last
column names, unless it says otherwise. The bench figures come from
`signoff run --only lock,design,bench,coverage,mutants` on this RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | func at placement with ideal clocks -43.6 ps (target: no worse than -50 ps); -39.3 ps after the tree and -90.5 ps after global route with the flow's constraints; the worst paths end at clock-gate enables | run 8, `make place-checks`, clock tree, global route |
| Hold | met at FF, 10 ps uncertainty, every mode | -49.2 ps at global route (scan retiming flops); 5,885 hold buffers after the tree | run 8, global route |
| Snoop lookups | 1 per cycle | 99.6 per 100 cycles | bench `test=workload` |
| Invalidations | 1 per cycle | 100 per 100 cycles | bench `test=workload` |
| Snoop to invalidation | at most 8 cycles | 7 cycles | bench `test=latency` |
| Fills | `TRACKER_ENTRIES / 64` per cycle | 37.2 per 100 cycles at 24 entries (0.992 of the target) | bench `test=workload` |
| `TRACKER_ENTRIES` | 24 to 48 | 24 | synthesis, runs 1 and 5 |
| Cells | about 50,000 placed | 51,700 at synthesis, 64,566 after the tree with 5,885 hold buffers | run 8 |
| Utilization | 56% of the core less the macros at the final database | 49.8% at placement (74.7% counting the macros, as sign-off does); 57.5% at global route (9,842 um2 of cells) | run 8, `make final-checks` on the placed database, global route report |
| Outline | about 1.5:1 | core 149.80 x 226.80 um (1.51:1), die 154.12 x 231.12 um = 35,619 um2 | `flow/outline.mk` |
| SLVT | at most 28% of cells | 12.8% at placement | run 8 |
| Hold buffers | under 8% of cell area | 5,885 inserted after the tree (+3.2% area) | run 8, clock tree |
| Stagger | 0.5 ns between groups at TT, group 3 inside 2.5 ns at SS | 0.48 to 0.51 ns steps at TT, group 3 at 2.31 ns at SS, 0.34 to 0.36 ns steps at FF | run 8 placed database |
| Stagger groups | a quarter of the flops each within 10% | 2,719 / 2,756 / 2,692 / 2,888 (within 4.5%) | run 8 |
| Chains | 16, four per group, within 5% inside a group | 673 to 722 flops, equal within each group | run 8 |
| SRAM clocks | at least 50 ps ahead of the bank registers at FF | 35 to 91 ps ahead of the bank's mean register arrival (8 of 12 under 50) | run 8, `make clock-report` after the tree |
| Scan simulation | every chain, both ends of the `scan_en` window | 64 of 64 chain and case lines pass on the global-routed netlist | run 8, `make scan-sim` |
| IR drop | 2.4% per rail (3% at 1.25 times the peak), functional and shift | not run yet | |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 19 of 20 | sign-off, this RTL |
| Coverage | 90% of lines and branches | 434 of 434 lines, 211 of 211 branches | CI run of 95ace0a |

TRACKER_ENTRIES: the first synthesis at 32 entries gave 54,430 cells, already
over the planned 50,000 placed, so the tracker was set to the smallest allowed
size, 24, which gave 51,709 cells at synthesis and 50,688 placed. At 48
entries the workload reached 0.576 fills per cycle against 0.75, so sizes above
32 do not meet the scaled fill rate (see the specification, Verification).

The design is flat, so sign-off's flat timing across a hierarchy does not
apply.

## Open items and known weaknesses

- Detailed routing, fill, the GDS and the full sign-off run in both power
  configurations (`make signoff`) have not finished, so `signoff/pending`
  does not exist yet and the IR drop, power, DRC and LVS are not measured.
  The views, the final checks and the scan simulation have run only on the
  placed and global-routed databases.
- Setup after global route is -90.5 ps at SS. The worst endpoints are the
  enables of the clock gates of the bank queues, the tracker entries and the
  snoop inputs: their gates clock 140 to 170 ps ahead of the registers that
  launch the enables, and the enable logic from the snoop head address
  through the window match takes about 830 ps at SS. Setup repair after the
  tree is bounded at 150 iterations because it slowed to 40 s an iteration.
- Hold after repair stands at -50 ps on the scan retiming flops at the chain
  tails (`scan_retime_*`), which hold repair did not move.
- Eight of the twelve SRAM clock pins are 35 to 47 ps ahead of their bank's
  mean register arrival at FF, under the plan's 50 ps; the tap step met
  53 to 85 ps against the registers that drive each macro, before hold
  repair.
- Utilization at global route is 57.5%, over the 56% the outline was sized
  for: the growth from the scan netlist was 17%, not the 10% assumed
  (5,885 hold buffers). The outline was not derived again from this figure
  in this pass.
- The scan simulation leaves 10% of the captured bits unchecked: flops that
  capture SRAM read data, which the kit model drives unknown after a clock
  with the chip enable low. Only the stagger cells carry delays there, so
  skew and hold stay with static timing.
- Hold in shift with the stagger as ideal latency leaves one endpoint below
  zero before the clock tree, the D pin of a lockup latch (`make shift-hold`).
- The scan ports are timed against the mean arrival of `scan_clk` over all
  four groups, so once the tree is built the undelayed port registers may sit
  past sign-off's port-skew window in shift. Not yet measured.
- Mutant 104 of the draw (the count of older snoops in `dcu_cp` stuck; 106
  before the match register) survives. A k-induction proof on two copies of
  `dcu_cp`, with the clock gates replaced by load enables and the assumption
  that a channel blocked for a window write moves no snoop into its match
  register, found the two equal and failed without the assumption. That
  proof was a scratch check and is not committed.
- The pipeline model no longer fails with the fix for review case 3 (a fill
  waiting where snoops cannot see it) switched off: with the match register
  a snoop is compared two cycles after its handshake at the earliest, and
  the model's fill waits one cycle. The message model still fails without
  the fix. `make model` therefore ends `FAIL model`; see the protocol models
  document, Review cases. The pipeline model's check took 273 s of its 300 s
  limit on two threads, and with three snoops it never holds a snoop in the
  input buffer behind a blocked match register.
- The testbench counts an invalidation as owed to a fence only if it appears
  by the fourth cycle after the fence, where the pipeline now allows the
  ninth, and the reference model's wait of a snoop between its handshake and
  its tracker compare cannot be seen at the ports. Both are safe but loose.
- At 48 tracker entries the unit reaches 0.576 fills per cycle, not the 0.75
  that the entries allow; the unit is built with 24.
- The random runs check invalidation masks as a superset of the clusters that
  hold a line; exact masks are checked in the directed, latency and banks runs.
- The window match is placed in the west end of the band rather than its
  south side, since no region holds it there.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs the design off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang front end,
Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs
Debian's `rumur` package, which it does not install.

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
about 45 minutes on 8 threads. `make checks-bad` shows each of the project's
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
| `make clock-report` | clock latency and skew by stagger group and at the SRAM clock pins |
| `make scan-sim` | the scan simulation through every chain of the final netlist (`make scan-sim-bad` on a broken chain file) |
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
test protocol), the design review, the protocol models and the integration
notes.
