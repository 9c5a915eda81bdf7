R008: bump map over the readout macro
=====================================

R007 failed the top's IR check at the readout macro, 2.55% on VDD and 2.30% on VSS against 2.0%. The
grid analysis that sign-off runs draws a macro's current at the middle of each of its supply stripes,
so all of the macro's 57 mA on a net enters the four M8 stripes at the spine's centre line. The old
bump map put the three supplies in turn on a 20 um lattice over the macro, and the nearest VDD bump
to that line was 10 um off it, over a different M9 strap. The current then ran along 2 um M9 straps
(M7 to M9 are 0.4 ohm a square in this kit) to the next bump::

    M8,150.2150,952.2700,M8,150.2150,952.7260,1.325e-02     (13 mA into one VDD stripe's middle)
    u_readout,VDD,M1,150.2720,967.1200,0.682182              (17.8 mV below 0.7 V)

The new map (``flow/top/bump_map.py``) puts the bumps over the macro on an 18 um lattice, the
closest that 16 um pads allow, in three rows, with the top row held inside the die. Each column takes
VDDA, VDD and VSS in turn, and the column on the macro's centre line has all three. The denser VDD
and VSS field around the macro moves with it. The grid itself is unchanged, so the layout needs no
new run for this.

The figures come from ``make top-ir-final`` (``flow/top/ir_early.tcl`` in OpenROAD's grid analysis,
at the typical corner, each slice at 49.7 mW and the macro at 40.3 mW on each net) on the routed top
of R006. On the old map it gave exactly sign-off's figures, so it stands in for sign-off's IR check
while the bump map is chosen. A second map with two rows, VDD and VSS on the centre column and VDDA
only every third column, was also run and rejected.

.. list-table::
   :header-rows: 1

   * - Bump map
     - VDD worst (at the macro)
     - VSS worst (at the macro)
     - VDDA
   * - 20 um lattice, supplies in turn (R007's)
     - 2.54% (2.54%)
     - 2.29% (2.29%)
     - 1.29%
   * - two rows, VDDA every third column
     - 1.19% (0.17%)
     - 1.48% (1.48%)
     - 5.79%
   * - 18 um lattice, three rows (adopted)
     - 1.19% (0.29%)
     - 1.53% (1.53%)
     - 1.13%

With the adopted map the worst VDD point is now inside slice 5, 1.19%, and the worst VSS point is
still at the macro, 1.53%. The VDDA figure is at sign-off's 40 mW on that net; at the specification's
15 mW it is lower still. The sign-off IR check has not yet been run on this map.

The layout tool's own grid analysis spread the macro's current over its stripes and read 0.69% at
the macro on R007's map, where sign-off read 2.54%, so the estimate now runs in OpenROAD.
