ECO 1 development
=================

ECO 1 (the CLIP register, doc/eco.rst) was built up in one working
session beside a rebuild of release 1.1 (``make signoff RECORD=1`` at
dbd3f63 on a fresh clone, run release-dbd3f63 below). Until that rebuild
had its final database, the ECO stage was tried on its earlier databases.
None of the figures below is a sign-off figure of release 1.2, and no
``signoff run`` of the ECO configuration beyond its lock, design and bench
checks has been made.

Where CLIP is read
------------------

The plan puts CLIP into the page-0 read select. Synthesised with the
release's settings, that select shares its gates with the DRAINED decode,
so copying the fan-in cones of the changed read registers copies that
decode as well. CLIP now joins at the read hold stage, behind a select flop
of its own, and the page-0 select is not changed.

==============================  ===============  ==============  ==========  ============
form of the RTL patch           patched synth    cone cells      new flops   dead cells
                                (cells)          copied                      predicted
==============================  ===============  ==============  ==========  ============
CLIP in the page-0 case         44,130           770             25          47
CLIP at the read hold           43,940           397             26          39
==============================  ===============  ==============  ==========  ============

The release's own synthesis has 43,952 cells, so the change in total cell
count says nothing about the change itself. The ECO's goals count the
cones and dead cells instead (eco/scripts/cone_patch.py).

Patch on the clock-tree database
--------------------------------

eco_patch.tcl without its routing part, on 4_cts.odb of run
release-dbd3f63, with slack from placement estimates:

- 26 scan flops and 397 cone cells created, 46 cells removed without loads
  (buffers, inverters, nand2, nand3, o21ai);
- chains from 1,080 to 1,081 flops before and 1,080 to 1,084 after;
- every new flop on a clock leaf with room under the fanout limit;
- before the repair, the worst new path was -1.32 ns at slow, from
  ``u_ingress.lq_wr_data`` (a clock-gated flop 0.85 ns later than the
  capture leaf, whose output drives the four leaf macros) through eleven
  gates of the full-scale decode to ``u_ingress.clip_slot``, and the scan
  links to new flops had hold misses down to -0.70 ns;
- the repair before routing added 51 buffers and resized 16 start cells,
  of which 12 kept their new size in place and 4 were given their own cell
  back; a setup miss of -0.115 ns on ``u_ingress.held[87]`` and hold misses
  of -0.036 ns remained on estimates.

The first trials hung new flops on any net of the clock tree, which put
three of them on nets of the early SRAM branch, and took scan positions by
distance alone. New flops now join only nets that drive sinks alone, and
scan positions prefer neighbours on the flop's own leaf.

Patch with routing on the routed database
-----------------------------------------

The whole patch, on 5_3_fillcell.odb of run release-dbd3f63 (routed and
filled, before the release's ECO rounds), at six threads beside the
release's own detailed routing: 700 nets lost their wires, and detailed
routing went from 4,650 violations after its first pass to none. The
antenna check then found 32 nets, 2 after one repair and none after the
second. Each of these detailed routes took 10 to 25 minutes on the loaded
machine. The trial was stopped before its ECO rounds to give the release's
rebuild the cores. It ran an earlier form of the scripts, without the
repair before routing.

Bench and lock
--------------

``make eco1-bench`` at d2accca: lock 2 of 2 items, design, and bench 16 of
16 items passed on the patched copy (12 runs, +test=clip included).
``signoff run --only lock`` of the ECO configuration: 2 of 2 items passed.

Not run
-------

The ECO stage on the final database of release 1.1, its rounds on
extracted parasitics, fill and GDS, the views of the ECO and the LEF
comparison, the sign-off of the ECO configuration beyond lock, design and
bench (gate-level runs, equivalence, frozen and goals, timing, DRC, LVS,
power and IR included), and the own checks on the ECO database.
