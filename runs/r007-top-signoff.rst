R007: first whole sign-off of the top
=====================================

The routed top of R006 (commit 54e5daa, before the top had scan) went through the whole sign-off
(``signoff run signoff/hacc_top.toml -j 8``, with the configuration of commit 951e6f8, which feeds the grid from the bump map as
power sources). This record was written while the run was still in its DRC check; the lines
below are those it had printed by then::

    FAIL  structure    4 of 6 items passed, 64 s
            fail constant_output: 19 constant outputs not listed under [[allow]] what = "constant_output": hrdata[17], ...
            fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input": htrans[0], hwdata[16], ...
    FAIL  crossings    6 of 7 items passed, 148 s
            fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to g_slice[7].u_slice.scan_in[3] (clk)
    PASS  slack        36 of 36 items passed, 641 s
    PASS  gatesim      20 of 20 items passed, 773 s
    PASS  mutants      2 of 2 items passed, 1134 s
    PASS  lvs          7 of 7 items passed, 1583 s
    FAIL  ir           1 of 3 items passed, 2050 s
            fail drop/VDD: 2.5454 % (at most 2), 17.8 mV at u_readout (150.272, 967.12)
            fail drop/VSS: 2.2956 % (at most 2), 16.1 mV at u_readout (150.272, 970.42)
    PASS  routing      6 of 6 items passed, 3425 s

Lock, rebuilt, size, design, placement, equiv, rtl, bench, parasitics, electrical, corners, coverage, constrained,
exceptions, clocks, sdc, grid, macros and power passed as well.

The routing check passed. The separate routing run of R006, with its 166 markers, had been stopped while the
checker was still re-checking in smaller tiles the tiles where it had found markers; here that re-check ran
to the end and left none.

The structure failures are the AHB read bits that every register reads as 0 and the AHB inputs that no
register uses, plus, on this pre-scan layout, the top's tied scan outputs and unread scan inputs; they need
``[[allow]]`` entries with those reasons, and the scan part is gone with the scanned top. The crossing failure is
the scan data into the slices, which the functional constraints give a false setup path and so make
asynchronous; a static entry for ``scan_in`` in the functional mode has been added since.

The IR miss is real. The early estimate (R004) had read 1.62% on VDD with 95 mW on each macro net but only an
estimated 33.3 mW a slice at default activity; the whole run takes each slice at its own run's 49.7 mW and the
top's cells at the workload's activity. The worst point is at the readout macro, where the VDD and VSS straps
feed the landing strip and the head of the spine. The next grid needs more VDD and VSS bump points, or wider
M8/M9 straps, in the field beside the macro. VDDA passed.
