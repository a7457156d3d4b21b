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

The design is **not signed off**. CI takes the flow through detailed
placement with scan stitched. A first clock-tree and global-route pass
(run record "First clock tree and global route") routed globally with no
overflow but missed setup at SS by 381 ps, mostly through the reset bound in
the flow's constraints and early clock-gate clocks; detailed routing, GDS and
the full sign-off run are the next work. Nothing below rests on a routed
database.

## Targets and results

Figures come from the CI run of commit 95ace0a (`make ci` on a clean clone,
run record "Placement in the CI run") unless the last column says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | +17.6 ps setup WNS in func after placement, ideal clocks (target: no worse than -50 ps) | CI run |
| Hold | met at FF, 10 ps uncertainty, every mode | not repaired yet (-19.4 ps before the clock tree) | CI run |
| Snoop lookups | 1 per cycle | 99.6 per 100 cycles | bench `test=workload` |
| Invalidations | 1 per cycle | 100 per 100 cycles | bench `test=workload` |
| Snoop to invalidation | at most 8 cycles | 7 cycles | bench `test=latency` |
| Fills | `TRACKER_ENTRIES / 64` per cycle | 37.2 per 100 cycles at 24 entries (0.992 of the target) | bench `test=workload` |
| `TRACKER_ENTRIES` | 24 to 48 | 24 | synthesis, runs 1 and 5 |
| Cells | about 50,000 placed | 51,712 at synthesis, 50,765 placed plus taps | CI run |
| Utilization | 56% of the core less the macros at the final database | 47.8% at placement (73.1% counting the macros, as sign-off does); the outline is sized for 56% after 15% growth | CI run |
| Outline | about 1.5:1 | core 151.58 x 228.96 um (1.51:1), die 155.90 x 233.28 um = 36,368 um2 | `flow/outline.mk` |
| SLVT | at most 28% of cells | 12.8% | CI run, `make cells-check` |
| Hold buffers | under 8% of cell area | none inserted yet | |
| Stagger | 0.5 ns between groups at TT, group 3 inside 2.5 ns at SS | 0.48 ns steps at TT, group 3 at 2.25 ns at SS, 0.34 ns steps at FF | CI run, `make stagger` |
| Stagger groups | a quarter of the flops each within 10% | 2,719 / 2,756 / 2,692 / 2,888 (within 4.5%) | CI run |
| Chains | 16, four per group, within 5% inside a group | 673 to 722 flops, equal within each group | CI run |
| IR drop | 2.4% per rail (3% at 1.25 times the peak), functional and shift | not run | |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 19 of 20 | CI run |
| Coverage | 90% of lines and branches | 434 of 434 lines, 211 of 211 branches | CI run |

TRACKER_ENTRIES: the first synthesis at 32 entries gave 54,430 cells, already
over the planned 50,000 placed, so the tracker was set to the smallest allowed
size, 24, which gave 51,709 cells at synthesis and 50,688 placed. At 48
entries the workload reached 0.576 fills per cycle against 0.75, so sizes above
32 do not meet the scaled fill rate (see the specification, Verification).

The design is flat, so sign-off's flat timing across a hierarchy does not
apply.

## Open items and known weaknesses

- Detailed routing, GDS, the full sign-off run, the shift power and IR case,
  the scan simulation through every chain on the final netlist and the
  hand-off views are not built yet. The clock-tree and global-route stages
  exist but have not closed timing: -381 ps setup at SS after global route,
  hold repair not finished, three SRAM clock pins later than their bank's
  registers.
- Hold in shift with the stagger as ideal latency leaves one endpoint below
  zero before the clock tree, the D pin of a lockup latch (`make shift-hold`).
- The scan ports are timed against the mean arrival of `scan_clk` over all
  four groups, so once the tree is built the undelayed port registers may sit
  past sign-off's port-skew window in shift. Not yet measured.
- Mutant 106 of the draw (the count of older snoops in `dcu_cp` stuck) survives.
  A 30-cycle bounded check from reset found no output difference, so it looks
  equivalent, but the induction did not close and it is not proved.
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
| `make cts`, `make route`, `make final` | later flow stages (first pass; `make final` has not been run through) |
| `make clock-report` | clock latency and skew by stagger group and at the SRAM clock pins |
| `make signoff` | the full sign-off run (fails until the flow routes) |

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
