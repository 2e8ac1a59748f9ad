Tobol-SQ release 1.0
====================

Release 1.0 of Tobol-SQ is the build of commit 4478936 by ``make signoff`` from a clean checkout with an empty build folder, on 15 cores, started at 13:16 UTC on 2026-12-27 (runs bank-11 and top-19, record top-19). The bank is signed off in it. The top is not: its whole sign-off run ends SIGNOFF OPEN, with every miss under a pending row, and its release run fails on those misses, which are listed below with their figures and causes. The documents at the commit that records the release (the README, the integration notes and this file) give that run's figures.

Contents
--------

The repository holds the RTL (``rtl/``), the testbench with its reference model (``tb/``), the simulation models of the register file and cells (``sim/``), the bad inputs of the project's own checks and the four-state test (``tests/``), the two Murphi models (``model/``), the sign-off design descriptions (``designs/``), the constraints of both modes for each level (``constraints/``), the flow configuration and scripts (``flow/``, ``mk/``, ``scripts/``), the sign-off configuration with the specification's locked limits, the bump sites and the pending list (``signoff/``), the documents (``doc/``) and the run records (``runs/``). Nothing built is committed except the layout pictures and report excerpts under ``runs/``. ``make signoff`` rebuilds every result, and ``make handoff`` writes the hand-off views under ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - view
     - ``sq_bank``
     - ``tobol_sq``
   * - GDS
     - slew step on the routed base (``eco2``)
     - route repair on the routed base, finish stage, banks merged (``repair``)
   * - LEF
     - obstructs M1 to M6
     - obstructs M1 to M9
   * - Liberty at SS, TT and FF
     - one session a corner, on sign-off's extraction
     - one session a corner, on sign-off's extraction and the bank's views of the corner
   * - netlist, SPEF at SS, TT and FF, SDC of both modes
     - from sign-off's layout netlist and extraction
     - from sign-off's layout netlist and extraction

The integration notes (Tobol-SQ integration notes, section Hand-off views) give the views' sources in full. ``make check-handoff`` read every view back in run top-19: 22 files of both levels, ``check_handoff: PASS``.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - level
     - ``signoff run --record`` (in ``make signoff``)
     - ``signoff run --release`` (by hand, on the same databases)
   * - ``sq_bank``
     - SIGNOFF PASS, 28 passed: setup +35.4 ps at SS, hold +1.9 ps at FF, static drop 0.30% on VDD and 0.33% on VSS
     - SIGNOFF PASS, 29 passed
   * - ``tobol_sq``
     - SIGNOFF OPEN, 26 passed; open: slack, clocks, electrical
     - SIGNOFF FAIL, 27 passed; failed: slack, clocks, electrical

The bank is signed off. The top is not: it passes the lock, design, RTL, bench, coverage, mutants, equivalence, gate-level simulation, crossings, structure, size, placement, macros, grid, routing, LVS, DRC, IR, power, parasitics, corners, SDC, constraint and exception checks, the levels check and the goals (die area), and misses on timing, slew and clock slew. Both ``--record`` runs left ``runs/signoff.csv`` unchanged, since their figures equal those of runs bank-10 and top-18.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - check
     - result on runs top-19 and bank-11
     - verdict
   * - ``make flat-timing``
     - setup -26.9 ps at SS (TNS -184.9 ps), +164.7 ps at FF; hold -10.8 ps at SS and -17.2 ps at FF; shift setup +608.6 ps at SS
     - fails
   * - ``make clock-tree-check``
     - insertion 607.4 ps at SS against 595 ps, skew 194.0 ps against 100 ps (fast corner 156.2 ps)
     - fails
   * - ``make check-utilization``
     - 53.92% in the bank against 54%
     - passes
   * - ``make check-channels``
     - 10 channels, the widest 11.88 um against 12 um
     - passes
   * - ``make check-slvt``
     - 0.18% in the bank, 0.80% at the top, against 28%
     - passes
   * - ``make check-ir-split``
     - 1.742% on VDD and 1.805% on VSS in sum, against 3%
     - passes
   * - ``make check-clock-slew``
     - no clock-path slew limit in the SDC files, so sign-off's clocks check holds the 60 ps alone
     - passes
   * - ``make check-idle-power``
     - 6.13% of full load (standard cells), against 15%
     - passes
   * - ``make scan-shift-bank``, ``make scan-shift-top``
     - both bank chains and all 20 top chains shift a pattern through the final netlists
     - pass
   * - ``make check-scan-isolation``
     - 20 scan inputs reach only SI pins and scan outputs; 38,344 SE pins follow ``scan_en``
     - passes
   * - ``make check-withdrawn``
     - 54 files checked, none with ``fakeregfile_64x64``
     - passes
   * - ``make check-handoff``
     - 22 files of both levels read back
     - passes

Open items
----------

Each stands in ``signoff/pending`` with its figure, cause and attempts, and in the integration notes (section Open items).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - item
     - figure (run top-19)
     - cause
   * - setup at the top
     - -25.1 ps at SS on 15 endpoints (TNS -157.7 ps)
     - the banks' read return (``u_bank0/rr_valid``) through the drain's return select into ``u_drain.bank_return_addr[47]``, across the bank rows
   * - hold at the top
     - -15.8 ps at FF on 90 endpoints, -10.8 ps at SS on 6, -1.0 ps at TT on 1
     - scan links and short paths that the global routes' estimate reads slower than the extraction; the ECO round that would mend them stops on a lost pin access point (record top-19)
   * - slew at the top
     - 77 pins over 320 ps at SS, worst 408 ps (``place17877/A``)
     - nets from the north strip down over a north bank to the repeaters of the south row in the channel between the rows, driven by small buffers: the worst, ``net17878``, runs from a ``BUFx3`` at y = 200.6 um to ``u_bank2/fr_way[0]`` and a repeater at y = 106.4 um, about 165 um
   * - clock slew at the top
     - 7 of 7,281 clock pins over 60 ps at TT, worst 65.9 ps
     - leaves that the late-group pass moved onto earlier tree nets
   * - flat timing
     - setup -26.9 ps at SS (the same read return), hold -10.8 ps at SS and -17.2 ps at FF
     - the top's own classes above
   * - flat clock tree
     - insertion 607.4 ps against 595 ps, skew 194.0 ps against 100 ps at SS
     - the bank trunk's pins spread from 241 to 329 ps on the detailed routes, and the top's registers from 413 to 559 ps (record top-19)
   * - top size
     - 36,035 cells after synthesis against the statement of work's estimate of 14,000
     - the planned size in the plan (section Size) comes from the synthesis

Rebuilding
----------

From a clean checkout on a machine with the tools that the README lists: ``make signoff``. It needs no network and about 30 GB of memory at its peak (the top's detailed route), and it took 4 hours 52 minutes in run top-19. Its stages and their times are in the record of run top-19. ``make ci`` is the test command that every change passes, in about 7 minutes. The release runs ``signoff run --release`` on each level by hand after ``make signoff``:

.. code-block:: text

   signoff run signoff/sq_bank.toml --release -j 4 --out build/signoff_release/sq_bank
   signoff run signoff/tobol_sq.toml --release -j 6 --out build/signoff_release/tobol_sq
