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

![Routed dcu (run 8): twelve SRAMs in two rows with their channels, the band between, M8 and M9 straps over all](runs/routed.png)

The design is **not signed off**. Run 8, on the RTL before the freeze, was
routed to a GDS with no router violation and went through `signoff` in
full in both power configurations (run record "Run 8 routed, and its first
full sign-off"). Both end `SIGNOFF FAIL` on slack, clocks and electrical;
every other check passes or does not apply, DRC and LVS included, and each
failing item stands in `signoff/pending` with its figure. Run 9, on the
frozen RTL and outline, went through the clock tree and global route with
no overflow and -15.6 ps of setup at SS (run record "Match register and the
frozen outline"); its detailed routing and sign-off are the next work.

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

Run 8 figures come from its routed database: `signoff` in both power
configurations and the own checks (`make scan-sim`, `make final-checks`) on
it. Run 9 figures come from its global route. The bench figures come from
`signoff run --only lock,design,bench,coverage,mutants` on the frozen RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | run 8 routed: func setup -81.6 ps at SS (458 endpoints, the clock-gate enables), +138 ps at TT; run 9: -15.6 ps at global route, TNS -97.4 ps | sign-off of run 8; run 9 global route |
| Hold | met at FF, 10 ps uncertainty, every mode | run 8 routed: -40.8 ps at FF in func (lockup latches), scan_out output hold -504 ps at FF and -1,117 ps at SS in shift; run 9: -55.2 ps at global route | sign-off of run 8; run 9 global route |
| Snoop lookups | 1 per cycle | 99.6 per 100 cycles | bench `test=workload` |
| Invalidations | 1 per cycle | 100 per 100 cycles | bench `test=workload` |
| Snoop to invalidation | at most 8 cycles | 8 cycles (7 before the match register) | bench `test=latency` |
| Fills | `TRACKER_ENTRIES / 64` per cycle | 37.1 per 100 cycles at 24 entries (0.989 of the target) | bench `test=workload` |
| `TRACKER_ENTRIES` | 24 to 48 | 24 | synthesis, runs 1 and 5 |
| Cells | about 50,000 placed | run 9: 51,101 at synthesis, 49,824 placed, 65,414 at global route with the hold buffers | run 9 |
| Utilization | 56% of the core less the macros at the final database | run 9: 48.1% placed, 56.3% at global route (73.5% and 77.7% counting the macros); run 8 final 57.5% on its outline | run 9 floorplan check and global route; `make final-checks` on run 8 |
| Outline | about 1.5:1 | core 150.120 x 228.960 um (1.53:1), die 154.440 x 233.280 um = 36,027.8 um2 | `flow/outline.mk` |
| SLVT | at most 28% of cells | run 9: 9.0% placed; run 8 final: 11.2% | `make cells-check` |
| Hold buffers | under 8% of cell area | run 8 final: 11,219 cells, 8.43%; run 9 at global route: 12,920 cells, 9.69% | `make final-checks`, `make cells-check` |
| Stagger | 0.5 ns between groups at TT, group 3 inside 2.5 ns at SS | run 8 routed and extracted: 535, 592 and 649 ps steps at TT, group 3 at 2,749 ps at SS; run 9 placed: group 3 at 2,247 ps at SS | `make final-checks` on run 8; `make stagger` on run 9 |
| Stagger groups | a quarter of the flops each within 10% | run 9: 2,807 / 2,756 / 2,692 / 2,888 (within 3.7%) | run 9 floorplan check |
| Chains | 16, four per group, within 5% inside a group | run 9: 673 to 722 flops, within 0.2% inside a group | run 9 floorplan check |
| SRAM clocks | at least 50 ps ahead of the bank registers at FF | run 9: 53.2 to 80.6 ps ahead of the bank's mean register arrival, all twelve | `make clock-report` on run 9's tree |
| Scan simulation | every chain, both ends of the `scan_en` window | run 8 final netlist: every chain and case line passes; 2,304 of 22,134 captured bits (SRAM read data) not compared | `make scan-sim` on run 8 |
| IR drop | 2.4% per rail (3% at 1.25 times the peak), functional and shift | run 8: 2.30% functional (93.9 mW in the burst, 4 mW per SRAM), 0.72% in shift (25.9 mW) | sign-off of run 8 |
| DRC, LVS | clean, no class beyond a stock block's | run 8: 0 violations (56,164 stock markers), LVS 7 of 7 | sign-off of run 8 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 19 of 20 | sign-off, frozen RTL |
| Coverage | 90% of lines and branches | 443 of 443 lines, 213 of 213 branches | sign-off, frozen RTL |

TRACKER_ENTRIES: the first synthesis at 32 entries gave 54,430 cells, already
over the planned 50,000 placed, so the tracker was set to the smallest allowed
size, 24, which gave 51,709 cells at synthesis and 50,688 placed. At 48
entries the workload reached 0.576 fills per cycle against 0.75, so sizes above
32 do not meet the scaled fill rate (see the specification, Verification).

The design is flat, so sign-off's flat timing across a hierarchy does not
apply.

## Sign-off

`signoff run signoff/dcu.toml` (functional power case) and
`signoff run signoff/dcu.toml -D variant=shift` (shift power case) on run
8's final database, in full. Both configurations share every check but
power and IR.

| Check | Functional case | Shift case | Pending item |
|---|---|---|---|
| design, bench, coverage, mutants, gatesim | pass | pass | |
| size, equiv, rtl, structure, crossings | pass | pass | |
| placement, macros, grid, routing | pass | pass | |
| power | pass, 93.9 mW | error on a zero macro power; pass, 25.9 mW, once removed | |
| ir | pass, 2.30% | error as above; pass, 0.72% | |
| drc, lvs | pass (0 violations) | pass | |
| corners, parasitics, sdc, constrained, exceptions, goals | pass | pass | |
| slack | fail: setup -81.6 ps at SS, hold -45.6 ps, scan_out output hold -1,117 ps | same | `dcu:slack:*` |
| clocks | fail: port skew 108 ps in func and 1,234 ps in shift, clock slew 94.6 ps | same | `dcu:clocks:*` |
| electrical | fail: stagger delay cell load and slew, unbuffered `scan_out` | same | `dcu:electrical:*` |
| lock, frozen, antenna, rebuilt, levels, faults, record | N/A | N/A | |

The own checks on the same database: `make scan-sim` passes;
`make final-checks` fails on utilization (57.5% on run 8's outline),
hold-buffer area (8.43%) and the routed stagger steps, and passes its
four-state run on the final netlist; `make views` fails its arc check. Each
stands in `signoff/pending` under a key without a colon.

## Open items and known weaknesses

- Sign-off of run 8 in both power configurations ends `SIGNOFF FAIL` on
  slack, clocks and electrical; `signoff/pending` lists each item with its
  figure. Run 8 predates the freeze, so its setup miss on the clock-gate
  enables is the one that the match register removes (run 9 left the tree
  with no setup miss). The run ran in a separate checkout of commit cdb9978,
  where `lock` had no locked copy to compare with and printed N/A; `lock`
  passes on main. The shift case first stopped its power and IR checks on a
  macro power of zero; with that entry removed they passed in a run of
  their own (`--only power,ir`).
- Scan ports in shift: the ports are timed against the mean `scan_clk`
  arrival over the four staggered groups, so the port registers of groups 0
  and 3 lie up to 1.23 ns from it (port skew) and 71 of the 130 `scan_out`
  bits miss output hold by up to 1.12 ns at SS. The constraints or the
  retiming of `scan_out` must change.
- The last delay cell of the group 3 stagger line drives 25.2 fF against its
  23.0 fF limit, with a 593 ps slew at SS at the group mux, and with routed
  parasitics the stagger steps are 535, 592 and 649 ps at TT (group 3 at
  2,749 ps at SS), over the 0.5 ns steps. The delay lines need buffering by
  location or fewer cells a step once routed.
- Hold: the lockup latches keep hold repair on one endpoint for thousands
  of iterations and still miss by about 45 ps; run 9's group means lie 55 ps
  apart at SS; hold buffers take 8.43% of the cell area on run 8 and 9.69%
  on run 9 against the 8% target. Run 9's hold repair needed its cap raised
  from 20% to 40% of the instances.
- Detailed routing of run 8 took 3.5 hours on 13 threads, three of its
  eight iterations over 30 minutes each (M2 end-of-line and M3 spacing).
- The Liberty views' latest clock-to-output arc (`inv_valid`) is below the
  latest output that their own sessions measure (`scan_out[14]`), so
  `make views` fails its check.
- `scan_out` ports have no output buffer (sign-off's port_buffers item).
- The scan simulation leaves 10% of the captured bits unchecked: flops that
  capture SRAM read data, which the kit model drives unknown after a clock
  with the chip enable low. Only the stagger cells carry delays there, so
  skew and hold stay with static timing.
- Hold in shift with the stagger as ideal latency leaves one endpoint below
  zero before the clock tree, the D pin of a lockup latch (`make shift-hold`).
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
