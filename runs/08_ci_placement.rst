Placement in the CI run
=======================

``make ci`` ran on a fresh clone of commit 95ace0a with an empty HOME, the way
CI runs it, and ended ``ci: 6 passed, 0 failed`` after 40 minutes. Its flow
step is the first placement with seven delay cells a stagger step and the
shift exceptions for clock-gate enables and SRAM inputs. The outline and the
stagger groups are those of run 5.

=========  ===============  ==============  ==============
mode       setup WNS (SS)   setup TNS (SS)  hold WNS (FF)
=========  ===============  ==============  ==============
func       +17.6 ps         0               -19.4 ps
shift      +1,337.4 ps      0               -7.1 ps
capture    +1,337.4 ps      0               -19.4 ps
=========  ===============  ==============  ==============

Hold is not repaired before the clock tree. The slack is 11 ps less than in
run 5 with the same RTL logic, which is within the run-to-run spread of the
timing-driven placement.

The stagger check measured, on the placed database with estimated wires::

    typical step 1:  483.3 ps from scan_clk, step  483.3 ps,  69.0 ps a cell
    slow    step 3: 2251.3 ps from scan_clk, step  747.3 ps, 106.8 ps a cell
    fast    step 1:  340.1 ps from scan_clk, step  340.1 ps,  48.6 ps a cell
    step check PASS

So group 3 lags 2.25 ns at SS, inside the 2.5 ns high phase of scan_clk.

The cell check gave 50,765 logic cells (8,384.3 um2) with 12.8% SLVT, the
floorplan check 47.8% utilization of the core less the macros (73.1% counting
the macros), and early sign-off passed its placement, exceptions,
constrained and sdc items.
