Flow constraints and the 24-entry tracker
=========================================

Run 4 carried the fixes of run 3 and met timing at placement with the
functional constraints. The flow's own constraints still read badly::

    func slow: setup WNS 19.6 ps, TNS 0.0 ps; hold WNS 4.8 ps
    flow slow: setup WNS -385.8 ps, TNS -661248.8 ps; hold WNS 4.8 ps

Diagnosis
---------

The worst flow path started at core_rst_n with its capture budget on
scan_clk (1,000 ps of input delay), ran through the synchronizer's test-mode
mux to ``u_tracker.fill_ready``, and was held to the functional bound of
``set_max_delay 1000``, which counts the input delay as arrival::

    1000.0 1000.0 ^ input external delay
    ...
    1356.7   data arrival time
    1000.0 1000.0   max_delay
    -385.8   slack (VIOLATED)

After that, the next paths were the lockup latches on core_clk, whose D
came from scan_in with the functional 200 ps budget and borrowed into the
low phase (-46.4 ps).

Fix
---

In the flow's constraints the bound on core_rst_n now applies to paths
captured on core_clk only, and scan_in joins scan_en and test_mode among
the inputs that are timed on scan_clk alone. core_rst_n also moved into the
functional port budgets with the other east pins. Read again on the
database of run 4, the flow's figures then equal the functional ones::

    flow slow: setup WNS 19.6 ps, TNS 0.0 ps; hold WNS 4.8 ps

Run 5 started from the commit that cut ``TRACKER_ENTRIES`` to 24 and moved
the bank queues and result FIFOs onto the band's stagger groups. Its
synthesis gave 51,709 cells and 7,587.2 um2 with 11,055 flops, so the
outline was derived again (see the first synthesis record for the steps):

=================  ======================  ======================
item               32 entries (runs 1-4)   24 entries (run 5)
=================  ======================  ======================
cells              54,430                  51,709
cell area          8,006.5 um2             7,587.2 um2
flops              11,516                  11,055
channels           17.010 um               16.362 um
core               153.522 x 231.120 um    151.578 x 228.960 um
die                157.842 x 235.440 um    155.898 x 233.280 um
=================  ======================  ======================
