Release 1.0
===========

Release 1.0 is the closure layout, run 8, at ``89274b9`` (layout built from
``7270b60``, RTL of ``47396bc``). A release is named by its commit. It was built from a clean
checkout with an empty ``build/`` at 8 threads and judged by one sign-off
run with the release bars, which ended SIGNOFF PASS with 30 checks passed
and frozen, rebuilt, levels and faults not applicable (Whole sign-off runs,
Closure). The views were written by the same ``make signoff`` after the
sign-off run, from the signed-off database, and the project's own checks
followed.

Commands
--------

::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/raglan_elr.release

``make signoff`` runs the flow, the sign-off run, ``make views`` and the
project's own checks in that order. Sign-off refuses ``--record`` in a
release run, so runs/signoff.csv was written just before by ``signoff run
--only`` with ``--record`` on the same layout, and the release run's record
check compared with it (19 of 19 items). No separate release run followed a
plain closure run: the first plain closure runs failed (Whole sign-off runs,
Closure), and the release run is the stricter of the two.

Verdicts
--------

=========================  ===========================================
Check                      Result
=========================  ===========================================
Sign-off, release bars     SIGNOFF PASS, 30 passed, 4 not applicable
DRC                        0 markers in 590 rules; extra rules and
                           density not run (release of over 10,000
                           cells, no fill)
LVS                        11 of 11; SRAMs as black boxes
Floorplan and scan target  met on the floorplan, placed and final
                           layouts
Clock tree                 insertion 2.070 ns slow, 0.990 ns fast;
                           SRAMs 0.764 to 0.827 ns before the mean
IR feed points             416 match the final layout
Scan shift                 16 of 16 chains
Scan capture               16 of 16 chains
Throughput                 equal on RTL and final netlist, 99,792
Reset from unknown state   5 of 5 on the final netlist and the RTL
Equivalence                RTL to synthesized and synthesized to final,
                           both EQUIVALENT
Route gate                 6 of 6
=========================  ===========================================

Figures
-------

=======================  ======================  ======================
Figure                   Release 1.0             Limit
=======================  ======================  ======================
Setup slack, slow        +0.825 ns               0
Hold slack, fast         +0.078 ns               0
Clock latency, slow      1.918 ns                3.0 ns
Port skew, slow          0.366 ns                0.5 ns
Static IR drop           0.091% VDD, 0.084% VSS  3%
Power, workload          81.4 mW
Placed cells             125,876
Logic cells synthesized  97,300 (1)             200,000
Die                      2,617.44 x 1,644.30 um  4,290,000 to
                                                 4,304,000 um2
Update throughput        99,792 cycles           105,600
=======================  ======================  ======================

(1) Sign-off's size check counts the synthesized netlist's cells with
buffers and ties aside (logic_cells, 97,300); its record's synth_cells
counts all of them (100,660).

Views
-----

Each view was written in a session of its own, each timing view with one
corner loaded, and stands only once its check passed.

==============================  ==================================================
View                            Checked against
==============================  ==================================================
``raglan_elr.gds``              the merged GDS that sign-off read, byte for byte
``raglan_elr.lef``              the GDS: 260 pins and 310 pin shapes by name,
                                layer and place; the logic netlist's ports; 52
                                supply straps traced to VDD and VSS; blockages
                                over every used layer; TopMetal2 free
``raglan_elr.v``                the logic netlist: the same instances plus 109,076
                                physical-only cells
``raglan_elr_logic.v``          no physical-only cell left; 15,414 scan flip-flops
``raglan_elr_slow.spef``        design name, maximum-RC factor 1.12, every driver
                                of 127,430 nets annotated
``raglan_elr_fast.spef``        as the slow view, minimum-RC factor 0.88
``raglan_elr_slow.lib``         flat timing of the final netlist on its SPEF at
                                the slow corner: 1,006 figures, worst 3.3 ps apart
                                (limit 20 ps)
``raglan_elr_fast.lib``         the same at the fast corner, worst 1.9 ps apart
``raglan_elr_func.sdc``         constraints/func.sdc, read into the timer line by
                                line (807 lines)
``raglan_elr_shift.sdc``        constraints/shift.sdc, the same (806 lines)
``raglan_elr_scan_chains.txt``  the final layout, each chain traced from
                                ``scan_in`` to ``scan_out``: 16 chains, 15,414
                                registers, no lockup latch needed
==============================  ==================================================

What is open
------------

- Density rules were not run, since the block has no fill. The release run left out the DRC deck's extra rules; the plain whole run that followed on the same layout (``b881c1e``) ran them, 862 rules without a marker (Whole sign-off runs, Closure).
- Mutants 14, 17, 31 and 111 survive the design's bench and are shown from
  the RTL to be beyond any legal input; 28 and 98 need stacks that only the
  deep-stack bench reaches, which does not count at a release (Mutation and
  coverage runs).
- The port budgets of the integration notes were measured on the views of
  layout run 7, not of this layout.
