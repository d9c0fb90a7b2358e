Global-route overflow count without its report
==============================================

The global-route stage writes the number of overflowed gcells left by its
last incremental route to ``grt_summary.txt``, and the detailed route refuses
to start on any. Release 1.0's stage set the count to 0 and read the report
``congestion_repair_timing.rpt`` only if the file existed, and it never
deleted that report before routing. So a congested route that wrote no
report, or a build folder holding the report of an earlier run, gave zero or
the earlier count, and the detailed route started. The slice's kept build of
record "Slice outline at 53%" was such a case: its last incremental route
ended with GRT-0115 and the stage read zero.

What the router writes
----------------------

We ran a small design (a 32-bit multiply and add, about 5,000 cells, in the
ASAP7 kit) through placement and the stage's sequence of routes with the
OpenROAD of this machine, once with 75% of M2 to M5 held back at 70%
utilization and once with nothing held back at 30%. The full route and the
incremental route each had a report file named, deleted beforehand.

==========================  =====================  ==========================
route                       congested run          clean run
==========================  =====================  ==========================
full ``global_route``       GRT-0115, report       no message, no report
                            written (315 entries)
``-end_incremental``        GRT-0115, no report    no message, no report
==========================  =====================  ==========================

So the router writes a report only for a congested full route, never for an
incremental one, and a missing report is the normal outcome of a clean
route. Its messages are the reliable sign: ``tee -variable`` captures what
the incremental route prints, which is empty on the clean run and reads

::

  [WARNING GRT-0704] Try reduce the layer adjustment from 75% to 64%
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

on the congested one.

The fix
-------

The stage now deletes all three congestion reports before the first route
and captures the messages of the last incremental route. ``route_overflow``
in ``flow/grt_overflow.tcl`` stops the stage when a message line does not
parse, when the route warned GRT-0115 and left no report or one that lists no
gcell, when the report is older than the route, or when a report line does
not parse; otherwise the count is the report's entries, or 0 when there is
no report. On the congested run above the stage stops with

::

  global route: the route ended congested (GRT-0115) and wrote no report hot2-last.rpt

and on the clean run it counts 0. A congested incremental route therefore
always stops the stage, since the router gives no count for it.

``make grt-overflow`` (``tests/grt_overflow/run``, in ``make ci``) feeds the
procedure ten cases:

==========================  ========================  ===========  ================
case                        messages, report          expected     release 1.0's
                                                                   count
==========================  ========================  ===========  ================
clean                       none, none                0            0
clean_with_info             an INFO line, none        0            0
congested_with_report       GRT-0115, 3 entries       3            3
report_without_warning      none, 2 entries           2            2
missing_report              GRT-0115, none            error        0
stale_report                GRT-0115, an hour old     error        2
stale_report_clean          none, an hour old         error        1
unparsed_report_line        GRT-0115, extra line      error        1
unparsed_message            a line without an ID      error        0
congested_empty_report      GRT-0115, empty           error        0
==========================  ========================  ===========  ================

With the new procedure every case gives its expected outcome (GRT OVERFLOW
PASS). With release 1.0's count put in its place, the last six fail (GRT
OVERFLOW FAIL 6 of 10 cases).

On release 1.0's inputs
-----------------------

Clean build 6 ran the new stage on its slice (``4_1_cts.odb``, the slice's
RTL and flow being release 1.0's up to this stage). We ran release 1.0's
stage (commit ``5bb7ea0``) twice on a copy of the same ``4_1_cts.odb``, at
eight threads like the build. The stage's outputs compare as follows
(``md5sum``, and ``write_def`` for the database's contents):

==========================  ========================  ========================
output                      new stage against 1.0's   1.0's stage, run twice
==========================  ========================  ========================
``5_1_grt.guide``           equal                     equal
``grt_summary.txt``         equal (0 gcells)          equal
DEF of ``5_1_grt.odb``      equal                     not compared
``5_1_grt.odb``             28 to 50 bytes differ     54 bytes differ
stage log                   equal but the router's    not compared
                            run time (26 s, 27 s)
==========================  ========================  ========================

The database files differ in the order of two four-byte entries of one
table, and release 1.0's own stage gives such a difference between two runs
on the same input, so it is not the change's. The routes, the placement and
the count are the same. The slice's later stages read the guides and the
database, and clean build 6's sign-off figures of the slice are compared with
``runs/signoff.csv`` in record "Clean build, sixth run".
