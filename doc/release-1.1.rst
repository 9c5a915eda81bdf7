HACC release 1.1
================

Release 1.1 is commit f8105e4, the next release of the block after 1.0. It keeps release 1.0's RTL,
testbench and floorplan, and changes the slice's port budgets, the way the top is closed against
them, the hold repair after routing at both levels, and adds spare cells.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
   * - 1.0
     - 96fe7d1
     - R014
   * - 1.1
     - f8105e4
     - R021

The repository carries no tags, so a release is named by its commit. Release 1.0 still builds from
96fe7d1 with ``make signoff``.

Sign-off
--------

The release run R021 made ``make signoff RELEASE=1 THREADS=8`` and then ``make handoff`` from a
fresh clone of f8105e4, with ``build/`` linked to an empty folder. ``RELEASE=1`` gives the sign-off
command ``--release`` at both levels, under which nothing may stay open, and the run compared its
figures with ``runs/signoff.csv`` as R017 had renewed it. Both levels passed: ``SIGNOFF PASS
hacc_slice: 29 passed`` and ``SIGNOFF PASS hacc_top: 31 passed``, every own check passed, and
``make handoff`` passed. The tries before it are recorded with it in ``runs/r021-release-run.rst``:
R018 (ddf2777) and R019 (833c593) were cut off when the machine was shut down, R019 after its
sign-off had passed, and R020 (833c593) passed sign-off but its hand-off manifest failed on the
budget views, which it did not know; commit f8105e4 adds them to the manifest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice R014
     - Slice R021
     - Top R014
     - Top R021
   * - Setup WNS at SS, func
     - +33.8 ps
     - +44.8 ps
     - +39.0 ps
     - +49.9 ps
   * - Hold WNS at FF
     - +9.0 ps
     - +9.8 ps
     - +12.4 ps
     - +12.9 ps
   * - Flat timing, func setup / hold
     - \-
     - \-
     - +24.7 / +9.3 ps
     - +31.0 / +12.0 ps
   * - Least slice budget margin, top side / slice side
     - \-
     - \-
     - -662.1 / +7.6 ps
     - +18.4 / +6.9 ps
   * - Cells synthesized / placed / spare
     - 18,215 / 23,626 / 0
     - 18,244 / 24,670 / 320
     - 21,944 / 58,971 / 0
     - 21,952 / 51,228 / 800

Changes since release 1.0
-------------------------

* Slice port budgets by port group, set between the top's worst spine delay and the slice's least
  room (the specification's Slice port budgets). The records' peak count field, which leaves from
  the write-back register beside the banks, has a budget of its own. The budget table fails on a
  negative margin on either side (R015).
* The top is synthesized and laid out against budget views of the slice, in which each functional
  port arc equals its budget, so that the top meets its own side of every budget. Sign-off and flat
  timing read the real views. The budget views are part of the hand-off (R015).
* The slice's mean register arrival, which the top's clock balance reads, is measured at the 25 ps
  of clock slew that the top's tree gives and written beside the slice's views (R015).
* The route ECO stage runs at both levels, with one delay cell ahead of each endpoint below the hold
  margin (12 ps in the slice, 15 ps at the top), in up to three rounds. The top's flow repairs setup
  to 45 ps (R015).
* Spare cell groups at both levels, named ``spare_*``: 32 in the slice and 80 at the top, flops
  included (R016). The specification and the integration notes give the mix, the grid and the
  metal-only ECO procedure.
* The top's shift-mode SDC says what ``test_mode`` does.
* ``make signoff RELEASE=1`` and ``RECORD=1``. The clock tree, route and final stages of each level
  are redone when its ``config.mk`` changes.

Known limits
------------

The README's list of open items holds for this release: the top's DRC runs on a fifth of the die
as the sign-off command samples it, some mutants survive that no port can show, and the readout
macro's LATENCY item is checked by hand when its real views arrive. The slice's side of three hold
budgets is under 10 ps in flat timing, where the slice's own sign-off reads 14 ps or more.
