R011: acceptance of readout macro views
=======================================

The readout macro's drop-in contract (``doc/integration.rst``, Drop-in contract) is checked by
``make macro-accept``, which compares a delivered LEF and Liberty with the stand-in views and the
budgets, one line an item. We ran it at commit e0aa0df on the project's own views and on two copies
under ``build/macro_accept`` that each break one item. No layout, timing or sign-off run was made.

On the stand-in views every item passes::

    $ make macro-accept
    CLK-Q        PASS  ss 580.0, tt 407.7, ff 301.0 ps at 1 fF (limit 580)
    HOLD         PASS  worst ss 20.0 (limit 20), tt 20.0 (limit 20), ff 20.0 (limit 20) ps
    BUMPS        PASS  origin 70.272 947.120, points over the macro: VDD 72, VDDA 78, VSS 79
    MACRO ACCEPT PASS: 20 of 20 items passed

In the copy ``slow_ss`` the SS clock-to-output tables were raised by 20 ps, to 600 ps at 1 fF. Both
timing items on the outputs fail and make stops with an error::

    $ make macro-accept MACRO_VIEWS=build/macro_accept/slow_ss
    CLK-Q        FAIL  ss 600.0, tt 407.7, ff 301.0 ps at 1 fF (limit 580)
    CLK-Q-LOAD   FAIL  worst margin on delay (580 ps plus the reference's rise with load) and
                       transition, ss -20.0, tt +0.0, ff +0.0 ps at 1, 5, 10, 20, 40 fF
    MACRO ACCEPT FAIL: 2 of 20 items failed (CLK-Q, CLK-Q-LOAD)
    make: *** [flow/macro_accept.mk:9: macro-accept] Error 1

In the copy ``moved_pin`` the ``readout_valid`` pin was moved 1.152 µm east on its M3 track, which
keeps it on the south face and out of the strap gaps, so only the geometry item fails::

    $ make macro-accept MACRO_VIEWS=build/macro_accept/moved_pin
    PIN-GEOM     FAIL  1 of 2060 pins differ from the reference, readout_valid at M3 81.504 0.000
                       81.522 0.400 (reference M3 80.352 0.000 80.370 0.400)
    MACRO ACCEPT FAIL: 1 of 20 items failed (PIN-GEOM)

.. list-table::
   :header-rows: 1

   * - Views
     - Verdict
     - Failed items
     - Exit status of make
   * - ``views/zone_readout``
     - PASS, 20 of 20
     - none
     - 0
   * - ``slow_ss`` (600 ps at SS)
     - FAIL
     - CLK-Q, CLK-Q-LOAD
     - 2
   * - ``moved_pin`` (``readout_valid`` 1.152 µm east)
     - FAIL
     - PIN-GEOM
     - 2

A copy without its FF Liberty fails every Liberty item with "cannot read", and a delay table that
also depends on the clock's transition was read at its worst entry, as intended. On its own views the
check compares the stand-in with itself, so only the budget items (CLK-Q, CLK-Q-MIN, SETUP, power)
carry information there. The power items read 0 mW, because the stand-in's Liberty carries no power.
The 1 fF point of CLK-Q is the stand-in's lightest load. In the routed top's parasitics the macro's
output nets reach 10.9 fF of wire, where the stand-in gives 583 ps at SS, so the figure that the top
was closed with is CLK-Q-LOAD's and not 580 ps alone.
