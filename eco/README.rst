ECO 2 scripts
=============

These files made ECO 2, the engineering change order that added REVISION,
RANGE and RANGE_IRQ_ENABLE to release 2.0's routed database. Release 2.1 is
now a new layout of release 2.0's flow (release_2_1/), so neither ``make``
nor CI runs them, and at this commit they do not run as they stand: the RTL
and testbench patches they read moved to release_2_1/, and the faults of
their configuration were renamed. They run as doc/eco2.rst describes at
commit d697274, with ``make eco2`` for the layout and ``make signoff`` for the
whole sign-off of the ECO.

.. list-table::
   :header-rows: 1

   * - file
     - role
   * - eco2.inc
     - the make rules of the ECO, its views and its sign-off
   * - eco2_cones.py
     - compares release 2.0's and the patched netlists and writes the cones to copy
   * - eco2_stage.py
     - copies the cones into the routed database, places, clocks, stitches and routes them
   * - eco2_hold_route.py
     - puts release 2.0's wires back on unchanged nets and routes the others around them
   * - eco2_changes.py, eco2_picture.py
     - the cells and nets that the ECO changed, and their picture
   * - release_2_0.sha256
     - the SHA-256 of run S1's database and GDS, the ECO's start
   * - design.json, sic_chip_eco2.toml
     - the ECO's design description and sign-off configuration

ECO 1, which strapped the top and bottom core supply pads of release 1.0,
runs at commit 5c929f9 (release 1.2); release 2.0's grid script draws those
straps itself.
