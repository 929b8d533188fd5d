=======================================
r04: scan chains and spare cells
=======================================

Trial of the scan and spare hook (``flow/scan_and_spares.tcl``, run before the first repair) in its own build folder
on the RTL of commit 1243cfc, through the clock tree, on 4 threads.

Eight chains of 925 or 926 cells are stitched by location. The 56 ``clk_reg`` flops (54 of the design and 2 spare)
head chain 1, followed by a lockup latch (``sg13g2_dllrq_1``, transparent while ``clk_reg`` is low) and that
chain's ``clk_pix`` flops. No chain ends on a synchroniser's first stage.

Connecting the 7,772 ``scan_en`` pins and leaving them to repair first gave an 11-deep chain of ``buf_1`` and -4.1 ns
of setup. The hook now builds its own enable tree, loads grouped by location in eights, with separate branches for
the ``clk_reg`` loads and the clock gates. Setup was then +0.53 ns after detailed placement and +0.053 ns after the
clock tree, with hold met at both corners.

Spares: 192 clusters, 152 on the staggered grid over the logic region and 5 on the centre line of each channel,
3.84% of the cell area after detailed placement and 3.10% after the clock tree. The worst distance from a logic cell
to a cluster is 121 um (``make check-spares``) against the limit of 150 um.

``make scan-shift`` on the post-tree netlist shifts through all eight chains (926 or 927 bits each, none wrong),
then captures once with ``clk_pix`` alone and once with ``clk_reg`` alone: SCAN SHIFT PASS. With the lockup latch
bypassed in a copy, chain 1 lost 449 bits and the check failed.

Not run: global route and beyond with the chains and spares.
