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

Contract fixes after a reading review
-------------------------------------

A reading of the contract found two serious faults and six smaller ones. We fixed them at commits
1c3fbd5 to 7e972e9 and ran the script at main's commit (bf01420) and after the fixes on three new
copies under ``build/macro_accept``. ``fast_ff`` has every FF clock-to-output table lowered by 241 ps,
to 60 ps at 1 fF. ``reversed_stub`` declares ``output [0:2047] readout_data`` in its stub.
``powered`` was written by the generator with 38 mW on ``VDD`` and 14 mW on ``VDDA``, and
``powered_stripped`` is that copy with its power groups removed by ``scripts/strip_liberty_power.py``.
``powered_kept`` is a plain copy of ``powered`` and stands for the original kept in ``tests/fixtures``.
Main's script was run from ``git show bf01420:scripts/macro_accept.py`` with the same arguments.

The old CLK-Q-MIN took anything above 50 ps, while the top's hold into T1 (2,049 paths) was closed
against the stand-in's 301.0 ps at FF. The item now reads the stand-in's own minimum at each corner
as the floor, and the procedure says that a faster macro needs the top's hold closed again. The old
script passed both bad copies, and the new one fails each on its item::

    fast_ff and reversed_stub, main's script
    MACRO ACCEPT PASS: 20 of 20 items passed
    $ make macro-accept MACRO_VIEWS=build/macro_accept/fast_ff MACRO_LATENCY=2
    CLK-Q-MIN    FAIL  fastest ss 580.0 (at least 580.0), tt 407.7 (at least 407.7), ff 60.0
                       (at least 301.0) ps, the floor being the reference's own
    MACRO ACCEPT FAIL: 1 of 22 items failed (CLK-Q-MIN)
    $ make macro-accept MACRO_VIEWS=build/macro_accept/reversed_stub MACRO_LATENCY=2
    STUB         FAIL  output readout_data[0:2047] (reference output readout_data[2047:0])
    MACRO ACCEPT FAIL: 1 of 22 items failed (STUB)

Step 6 of the procedure asked for ``macro_mw.zone_readout`` to be lowered in
``signoff/hacc_top.limits.toml``. That file is locked, and an edit of that figure alone gave
``fail files: 1 of 2 locked files are missing or changed`` and ``LOCK FAIL`` (reverted at once). The
figure is also drawn from every macro net, so it cannot stand for 40 mW on ``VDD`` and 15 mW on
``VDDA`` at once. The limits now stay as they are, ``views/zone_readout`` gets the delivered Liberty
without its power, and the original is kept in ``tests/fixtures/zone_readout``. The power items read
the original through ``MACRO_POWER_VIEWS`` and fail if the committed copy still carries power::

    $ make macro-accept MACRO_VIEWS=build/macro_accept/powered \
        MACRO_POWER_VIEWS=build/macro_accept/powered_kept MACRO_LATENCY=2
    POWER-VDD    FAIL  ss 38.00, tt 38.00, ff 38.00 mW (at most 40) from build/macro_accept/powered_kept;
                       ss, tt, ff Liberty in build/macro_accept/powered still carries power
    $ make macro-accept MACRO_VIEWS=build/macro_accept/powered_stripped \
        MACRO_POWER_VIEWS=build/macro_accept/powered_kept MACRO_LATENCY=2
    MACRO ACCEPT PASS: 22 of 22 items passed

The new LATENCY item cannot be read from any view. It prints MANUAL and fails unless the checked
return latency is given, and a figure other than 2 fails::

    $ make macro-accept
    LATENCY      MANUAL  return latency and order not in the views; confirm 2 cycles after capture,
                         in request order, from the datasheet or bench model and give MACRO_LATENCY=2
    MACRO ACCEPT FAIL: 1 of 22 items failed (LATENCY unchecked)
    $ make macro-accept MACRO_LATENCY=3
    LATENCY      FAIL  3 cycles given, HACC needs exactly 2, in request order; the longer credit loop
                       needs 21 FIFO entries against 20, so a burst takes more than 512 cycles
    $ make macro-accept MACRO_LATENCY=2
    MACRO ACCEPT PASS: 22 of 22 items passed

.. list-table::
   :header-rows: 1

   * - Views
     - Main's script
     - After the fixes (``MACRO_LATENCY=2``)
   * - ``views/zone_readout``
     - PASS, 20 of 20
     - PASS, 22 of 22
   * - ``slow_ss``
     - FAIL, CLK-Q, CLK-Q-LOAD
     - FAIL, CLK-Q, CLK-Q-LOAD
   * - ``moved_pin``
     - FAIL, PIN-GEOM
     - FAIL, PIN-GEOM
   * - ``fast_ff`` (60 ps at FF)
     - PASS, 20 of 20
     - FAIL, CLK-Q-MIN
   * - ``reversed_stub`` (``[0:2047]``)
     - PASS, 20 of 20
     - FAIL, STUB
   * - ``powered`` committed with its power
     - PASS, 20 of 20
     - FAIL, POWER-VDD, POWER-VDDA (with ``MACRO_POWER_VIEWS``)
   * - ``powered_stripped``
     - FAIL, POWER-VDD, POWER-VDDA
     - PASS, 22 of 22 (with ``MACRO_POWER_VIEWS``)

Make exits with status 2 on every FAIL. The text fixes are in ``doc/integration.rst``: steps 3 and 4
land as one commit, the second acceptance run is written out, a delivered bench model stays in
``tests/fixtures/zone_readout`` and runs in a bench of its own, and FACE gives the gap bounds. The M7
strap ends in FACE (3.24 and 6.57 µm south of the macro's edge) were read from the routed top's DEF
and were not run through any check. The bench for a delivered model does not exist yet, and
``scripts/strip_liberty_power.py`` was tried only on the generator's Liberty.
