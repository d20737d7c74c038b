ECO sizing on the extraction: trial H1 and run F1
=================================================

Run D1 left 17 pins over slew and 7 over capacitance in functional mode at
the slow corner (8 over capacitance in scan shift), all of them on routed
nets that its three ECO passes had timed on the extraction. This record
gives the cause, read in a scratch session on run D1's databases, the
change to the ECO (commit ce539b5), trial H1, which ran the changed ECO's
first pass on run D1's routed database, and run F1, the `make signoff`
from a clean clone of that commit.

What run D1's ECO did with its misses
-------------------------------------

A session of its own read run D1's ECO result (``5_5_eco.odb``) with its
final SPEF at each corner, in the ECO's own set-up, and ran
``repair_design -verbose``. The flow's timer counted 72 slew and 147
capacitance misses, and repair_design reported::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0036] Found 135 capacitance violations.

with 140 nets repaired, 0 cells resized and 0 buffers inserted. On a routed
net, repair_design counts the misses on the extraction, but plans its fix
on the straight estimate with a wire load model, by which the net is
already within its limits. Run D1's ECO passes had gained only where their
reroutes moved nets.

The two counts (147 in the flow, 7 in sign-off) differ because the ECO held
every pin to a design-wide 285 fF, while sign-off judges each pin against
its cell's Liberty limit. The net of place22435, which the flow counted at
0.42 pF and sign-off did not, is driven by a buf_2, whose limit is 600 fF;
a buf_1 or a flop's Q has 300 fF. A scratch STA session read sign-off's
own SPEF, netlist and Liberty files the way sign-off does and gave the same
seven pins as sign-off (the question left open in run D1's record).

The real misses were all on existing cells:

- the test-enable tree of engine 0: a buf_1 (fanout25800) drove 0.56 pF of
  wire from above engine 0's SRAM row to the SPI and engine clock gates
  below it, 3.63 ns of slew against 2.507 ns;
- SRAM inputs over the SRAM's 0.595 ns limit (an enable at 0.719 ns, data
  inputs up to 0.654 ns), fed by buf_1 and buf_2 cells from placement;
- buf_1 placement buffers and two flop outputs at 301 to 337 fF against
  their 300 fF limits, and in scan shift a scan-out AND gate at 376.6 fF.

The change
----------

Commit ce539b5 changes only flow/scripts/5_5_eco.tcl:

- repair_design takes 5% margins on the cells' own limits
  (``-slew_margin 5 -cap_margin 5``) in place of the design-wide 2.382 ns
  and 285 fF, so that the ECO's counts are sign-off's counts;
- after the timing repair, ``size_extracted_misses`` reads the slew and
  capacitance checks on the extraction, finds the driver of every net with
  a pin over 95% of its limit (pads, SRAM outputs and ports left out), and
  steps it up one drive strength of its own family, skipping the cells
  that the ECO does not use (buf_1, buf_2); it repeats until no such net is
  left, at most four rounds. The resized cells are legalised with the rest
  of the changed cells and their nets routed again, as before.

In the scratch session on run D1's ECO result, one round sized 18 drivers
in 12 s and left no pin over its limit but the pad pins, whose budgets
sign-off reads from the pad list ('signoff help timing').

Trial H1: the first ECO pass on run D1's routed database
--------------------------------------------------------

Trial H1 ran the changed ECO's first pass alone (``ECO_PASS=1``, 4 threads)
on a copy of run D1's ``5_4_droute.odb``. The flow's figures, on the
extraction as sign-off reads it, before and after the pass:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS / TNS, slow (ns)
     - -0.299 / -2.026
     - -0.233 / -0.874
   * - hold WNS, slow / fast (ns)
     - +0.164 / +0.053
     - +0.164 / +0.052
   * - pins over slew, all / without pad pins
     - 36 / 20
     - 16 / 0
   * - pins over capacitance, all / without pad pins
     - 19 / 7
     - 12 / 0

The pass sized 18 drivers (buf_1 and buf_2 to buf_4, buf_4 to buf_8, two
flops to sdfrbpq_2, a nor2b_1 to nor2b_2; a dlygate4sd3_1 at 96% of its
limit has no larger cell), added 54 cells, routed 92 nets again and kept
72,555. The incremental route ended with 0 markers after 562 s; 11 nets
then broke the antenna rule, and one round of antenna repair cleared them.
The flow's setup figures are the flow's own: on run D1's final layout the
flow read +0.004 ns where sign-off read +0.206 ns. Trial H1 was not taken
further (no later pass, no sign-off run).

Run F1: `make signoff` from a clean clone of commit ce539b5
------------------------------------------------------------

Run F1 was `make -j4 signoff` in a clean clone with an empty build folder
(8 threads for every flow stage). It is the first run to route the wire
limit of 1,000 um at the repair after global routing (trial G2). Its
repair at global routing gave the same figures as trial G2 (setup
+0.002 ns, hold +0.236 / +0.080 ns, overflow 0). Detailed routing took
15 minutes (run D1: about an hour) and ended with 0 markers, then two
rounds of antenna repair (87 nets, then 1).

Its first ECO pass read 25 pins over slew, 9 of them off the pad pins, and
no capacitance miss off the pad pins (run D1 read 7 here): the wire limit
had taken the long nets round the SRAM rows away. The sizing stepped up 5
drivers (the test-enable buffer fanout25800 from buf_1 to buf_4, a
nor2b_1 below it, three placement buffers), and the pass left only the
pad pins. The flow's setup WNS read -0.101 ns before and -0.108 ns after
it, +0.170 ns after the second pass.

The second pass inserted one hold buffer and resized one cell, reported
"0 changed nets", skipped the detailed route and wrote the database with
four signal nets that had no wire (found in a scratch session on its
``5_5_eco.odb``: ``coefficient_data_q[55]`` of engine 0, net22614,
net30717, net30730). The database drops a net's wire when a repair moves
one of its pins, and the pass had counted only nets that still had one.
The run was stopped in its sign-off; the commit after it routes such nets
and makes the pass stop on any open net (below).

Before the stop, `signoff run --only electrical,slack,clocks` ran on its
final layout (4 cores): slack passed 39 of 39 items (setup +0.380 ns,
hold +0.068 ns, worst over both modes and every corner), clocks 13 of 13,
and electrical 17 of 19: the one pin over its limit was the scan-out AND
gate scan_out_gate_1 at 350 fF in scan shift at the slow corner (314 fF at
the typical corner), against 300 fF. In functional mode case analysis holds
that gate's output constant, and the ECO, which times functional mode,
did not list it.

Runs F2 and F3
--------------

Run F2 (commit dd34411, which only takes the electrical row off the
pending list) was stopped at the repair after global routing when run F1's
open nets were found. Run F3 (commit 932a39c: the ECO routes every net
that lost its wire, and stops if a signal net is left without one; the
check reported net22614 once its wire was destroyed in a scratch session
on run F1's routed database) was stopped in synthesis when run F1's
partial sign-off showed the scan-out gate. Neither reached a result.

The fix for the scan-out gate (commit 7639e91): the sizing reads its
checks with ``test_mode`` and ``scan_en`` free, and sets their case
analysis again afterwards. In a scratch session on run F1's ECO result,
the functional checks found no driver over 95% of its limit, and the
checks with the test ports free found six: scan_out_gate_1 (and2_1 to
and2_2) and five buf_1 buffers of the test-enable tree.

Run F4: `make signoff` from a clean clone of commit 7639e91
------------------------------------------------------------

Run F4 is the closing run of the closure work and the release run. It is
`make -j4 signoff` in a clean clone of commit 7639e91 with an empty build
folder, 8 threads for every flow stage, started at 04:14 and through the
GDS, the views and the board timing sheet at 05:37. Up to the ECO it gave
run F1's figures (the same commit content there). The ECO passes, from the
flow's own reports (``reports/back/5_5_*_eco.txt``, slow corner, on the
extraction):

.. list-table::
   :header-rows: 1

   * - pass
     - setup WNS before / after (ns)
     - pins over slew / capacitance after, all pad pins
     - drivers sized up
     - cells added
     - nets routed again / kept
   * - 1
     - -0.101 / -0.072
     - 16 / 12
     - 11
     - 24
     - 71 / 73,463
   * - 2
     - -0.072 / +0.169
     - 16 / 12
     - 1
     - 1
     - 6 / 73,529
   * - 3
     - +0.169 / +0.169
     - 16 / 12
     - 0
     - 0
     - 0 / 73,535

The second pass now routed the four nets that its hold buffer and resized
cells had left without a wire::

   ECO: 2 changed nets, 4 nets without a wire and 0 misread wires to route, 73529 nets kept
   ECO: incremental route ended with 0 markers after 322 s

No pass fell back to a full route. The final stage read setup +0.169 ns,
hold +0.173 / +0.056 ns, 0 router markers, 1,190,177 um2 of cells and 51.7%
utilization.

The sign-off run inside `make signoff` was killed by the kernel at about
06:01, 24 minutes in, after it had passed every check up to ir::

   /bin/bash: line 5: 22006 Killed                  signoff run signoff/sic_chip.toml --record
   Out of memory: Killed process 22006 (python3) total-vm:17899572kB, anon-rss:11959492kB

`signoff run --release` had been started beside it on the same layout, and
the two runs' DRC and LVS together took more than the machine's 47 GB.
The clock reports and own checks that follow in the recipe still ran; the
current check failed because it reads sign-off's report, which the killed
run had not written. `make -j4 signoff` then ran a second time in the same
clone at 06:25; it rebuilt nothing (every stage's inputs unchanged) and ran
the sign-off run, the clock reports and the own checks alone. So run F4 is
not one `make signoff` command end to end: the flow ran once from an empty
build folder, and its sign-off part twice.

The release run
---------------

`signoff run signoff/sic_chip.toml --release --out build/signoff/release`
ran in the clone from 05:37 to 06:22 (44 minutes), on run F4's layout.
Its verdict::

   SIGNOFF FAIL sic_chip (not signed off): 27 passed; failed: mutants, record; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed but two. Mutants: 23 of 30 caught over all modules
(76.7%, at least 85%), 17 of 20 in control logic (at least 70%), and at a
release an open item fails. Record: the release run compared its figures
with runs/signoff.csv as committed at the release commit, which still held
run D1's figures, and one of them lay outside its tolerance (3,636 excepted
endpoints, recorded as 3,640). The release run read the record before
`make signoff` had written run F4's figures to it.

The second sign-off run of run F4
---------------------------------

The second `make -j4 signoff` in the clone ran the sign-off run from
06:26 to 08:23 (DRC 7,034 s with the kit's extra rules, LVS 2,419 s). Its
verdict::

   SIGNOFF OPEN sic_chip (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed but mutants, whose row stands in signoff/pending, and
runs/signoff.csv is recorded from this run. The clock reports that follow
it in the recipe passed in both modes (func insertion 3.079 ns, skew
0.328 ns; shift 3.230 ns, 0.556 ns; SRAM clocks 0.227 ns ahead), and so did
their self-test, and the own checks passed 7 of 7: utilization (51.70%),
TopMetal2 spacing, currents (worst pad junction 32.1% at pad_vss_right's
Metal4 pin, worst grid segment 79.2% of the Metal3 limit), the three
four-state runs and the scan shift. The second `make signoff` ended at
08:33 with exit status 0.

Run F5, the release run of release 1.0 at commit e2f9920, repeated run F4
in one `make signoff` with nothing else beside it; its record is
runs/release_run.rst.
