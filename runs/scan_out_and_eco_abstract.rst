Scan-out paths and the ECO top's slice abstract
===============================================

Two open items of the clean build at commit ``e336a63`` (record "Clean
build") were fixed in the flow and tried on that build's databases before
the next clean build.

Scan-out path shared with a functional load
-------------------------------------------

``make scan-check`` failed its scan pin proof at the top: the repair after
global routing had split the loads of the last flop of chain 17 and put
``load_slew6564`` in front of the port buffer and of ``_25474_/A1``, so
``net6560`` fed both the scan-out path and functional logic. The functional
constraints leave the scan_out ports' setup out, which is safe only while
the path past the last QN net carries nothing else.

The repair after routing (``flow/post_route.tcl``, also run by each ECO
round) now walks every scan_out port back to its flop and gives any buffer
or inverter whose output also feeds functional pins a twin on the same
input, which takes those pins (``flow/scan_out_paths.tcl``). Run on the clean
build's routed top, it found that one net:

::

   scan-out path scan_out[17]: net6560 from load_slew6564 also fed 1 functional pins, now on scan_out_twin_0
   twins: 1
   again: 0

``tests/scan/run`` on that database (``TOP_CHECKPOINT`` pointing at the
copy) then passed, proof and shift:

::

   SCAN PROOF amq scan_out PASS 20 ports are driven from 4 QN pins and 16 slice scan_out pins through 65 buffers and inverters, each net past the QN loaded by the path alone
   SCAN PASS every chain of amq_slice and amq shifts its full length, and the scan pin proof holds

On the routed slice of trial 3 (record "Slice stamp clocks") the procedure
finds nothing, so the slice is built as in that trial.

ECO top on the base slice's abstract
------------------------------------

Sign-off's ``macros`` check failed at ``amq_eco``: the ECO top's database
was a copy of the base top's, which carries the base slice's abstract, and
the ECO slice's abstract differs from it on 11 layers. Reading the ECO LEF
as a second library did not help, since a master is found by its name and
the first one read wins.

The ECO top's start is now made by ``eco/slice_abstract.tcl``: the slice
instances go to a renamed copy of the ECO abstract, the base master is
destroyed, the ECO abstract is read under its own name, and the instances
come back to it. A master swap with the same pins keeps every wire (26,536
nets kept their wires). On a copy of the clean build's routed ECO top, with
its ``odb`` pointed at the copy:

::

   PASS  macros       11 of 11 items passed, 149 s

Not run on these copies: the rest of sign-off. Both changes are in the flow
of the next clean build, which rebuilds the top and the ECO top with them.
