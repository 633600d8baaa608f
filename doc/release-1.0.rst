Release 1.0
===========

Release 1.0 of Bhilai-SpMV is the engine at commit 0080a34, signed by run r014: one ``make signoff`` from a clean checkout of that commit, with an empty build folder and an empty home folder.
Later commits add the run's records and documents, and ``make clock-figures``, which measures the integration notes' insertion delays and changes no view or layout.

Contents
--------

- the RTL of ``spmv_top`` and ``spmv_part``, frozen since the first full pass, with its specification, interface and design review
- the reference model, the generated cases and the testbenches of both levels
- the constraints of both modes and the flow that builds both levels from RTL to GDS (``make gds``)
- the sign-off configuration of both levels, and the project's own checks (``make signoff``)
- the hand-off views of both levels (``make handoff``): GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF, and constraints of each mode that stand alone
- the integration notes and the correlation note

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict in r014
     - setup and hold slack
     - static IR drop, VDD and VSS
   * - ``spmv_part``
     - SIGNOFF PASS
     - +19.9 ps, +9.5 ps
     - 0.41% and 0.33% (share 0.75%)
   * - ``spmv_top``
     - SIGNOFF PASS
     - +43.4 ps, +9.4 ps
     - 1.81% and 1.52% (share 2.25%)

``signoff run --release`` on the same build gives SIGNOFF PASS at both levels (29 checks in the partition, 30 at the top, ``record`` among them).
The project's own checks pass in the same run, except the correlation check below: four-state reset, scan shift through all 44 chains, SLVT share, idle power, flat timing across both levels (setup +11.6 ps, hold +7.3 ps at FF), and the layout and flow checks.
The run is described in run record r014.

Open items
----------

Post-global-route slack on the routed partition misses its 30 ps correlation target on 3 of 557 endpoints (largest -44.5 ps), all on the input queue's read multiplexer.
It stands in the pending list with its cause, and the correlation note gives the three attempts made on it.
The flow's placement margin would rise from +25 ps to +40 ps under its derivation, because placement now repairs up to its margin and the clock tree gives part of that back, and the rule for that stage is not settled (run record r012).
