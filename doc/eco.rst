ECO 1: clip status
==================

Slot gains reach about 32 and every node sum saturates, but in release 1.1
nothing that software can read shows clipping. ECO 1 adds the sticky
register CLIP at 0x09 (:doc:`interface`). It is made the way a late
functional change to a signed-off block is made: the released RTL, bench,
flow and database stay as they are, and the change is a scripted ECO on the
routed database of release 1.1 with its own sign-off.

The CLIP change has since moved into ``rtl/`` with five later mends, and the
block is laid out again from that RTL, so the ECO is no longer part of the
build or of CI. Its patches (eco/), scripts (eco/scripts/), make file
(eco1.mk), configuration (signoff/baldachin_sfb_eco1.toml, design_eco1.json)
and proof set-up stay in the tree as they were and run at commit a86742c,
where the Makefile still includes eco1.mk. The rest of this note describes
the ECO as it ran there.

Function
--------

Each flag is decoded from a word that has already been written and from its
registered write enable, one cycle after the write. The detection cones
therefore end at existing registers, and no saturation adder is built a
second time.

==========  ==================================================  ============================
CLIP bits   set by                                              decoded from
==========  ==================================================  ============================
[7:0]       a word of slot s written to a leaf queue holds      leaf write data and enables,
            0x7FFF or 0x8000 in I or Q                          and the written word's slot
[8]         a word that the level-1 combiner writes to the      level-1 combiner output
            level-2 queue holds full scale                      registers
[9]         the same for level 2 into the level-3 queue         level-2 combiner output
                                                                registers
[10]        a word sent to the east port holds full scale       fmt_valid, fmt_i, fmt_q
==========  ==================================================  ============================

A flag register at the writer (clip_slot in ingress, clip_node at the top)
takes the decode, and the sticky bits in the core register file take the
flags, so a bit is set two cycles after the write and can be read from then
on. Writing 1 clears a bit, and a set in the same cycle wins. Core reset
clears CLIP and cfg reset does not.

CLIP is read through the read hold stage rather than the page-0 select. In
the patched synthesis the page-0 select shares its gates with the DRAINED
decode, so taking CLIP into that case put 770 cells into the copied cones
against 397 this way (patched syntheses of both forms, counted by
eco/scripts/cone_patch.py).

Patches and synthesis
---------------------

The RTL change is eco/rtl.patch and the bench and reference model change is
eco/bench.patch. ``make eco1-src`` copies rtl/, tb/ and model/ to
build/eco1/src and applies both. design_eco1.json names that copy, and the
patched RTL is synthesised with the release's settings in the flow variant
eco1 (``make eco1-synth``).

The patched synthesis differs from the release's by the registers in
eco/changed_registers.txt: the new registers, and the eleven read hold bits
that gain the CLIP term. Every other register keeps its next-state function.
Sign-off's equivalence check of the ECO netlist against the patched
synthesis proves that list complete.

The ECO stage
-------------

``make eco1`` runs the stage on the release's 6_final.odb in the variant
eco1. Its steps are:

#. eco/scripts/cone_patch.py reads the patched synthesis and takes the
   fan-in cone of each changed register, back to registers, clock gates,
   macros and ports. Register and clock-gate names match the release's
   database, and gate names do not, so the cone's gates are created anew
   (eco1.*). It also counts, in the released synthesis, the cells that the
   change leaves without loads. These two counts are the prediction that the
   ECO's goals are held to.
#. eco/scripts/eco_patch.tcl creates the new registers as scan flops, cuts
   the data pins of the changed registers, connects the cones, and removes
   every gate that is then left without loads, with the antenna diodes on
   its output.
#. New cells start at the middle of the cells on their nets. Every start
   cell is locked and the fill cells are removed, so that legalisation moves
   only new cells into free sites.
#. A new flop joins the nearest leaf of its clock (the same gated branch as
   in the patched synthesis) that drives fewer than eight sinks, and is
   placed among that leaf's sinks. A leaf drives only the clock pins of
   registers and SRAMs; a net that feeds clock gates is a trunk of the tree
   and takes no new flop. New flops already on a leaf count at their
   targets, since they are not placed yet. It takes the nearest branch of
   its reset and of the scan enable. The report gives each new flop's leaf
   with its load count and the half perimeter of its sinks.
#. Each new flop goes into the scan chain ahead of the nearest start flop on
   the core_clk tree, preferring neighbours on its own clock leaf, and no
   chain takes more than its share of the new flops.
#. Every net with a new or removed pin loses its wires. Global routing runs
   incrementally, then detailed routing and antenna repair.
#. eco/scripts/eco_round.tcl then runs the release's ECO rounds on
   extracted parasitics, one process a round: slew, capacitance and fanout
   repair, setup repair, and hold repair in func and shift, with start cells
   dont-touch and locked, so only new buffers are added. After the last
   round the release's fill cells come back wherever no new cell stands and
   new fill closes the remaining gaps.
#. The stock finish writes 6_final.odb, the netlist and the GDS of the
   variant.

Sign-off of the ECO
-------------------

signoff/baldachin_sfb_eco1.toml includes the locked
signoff/baldachin_sfb_eco1.limits.toml, which holds the release's limits
unchanged, and names the patched design, the patched synthesis and the ECO
database. Its [frozen] table starts from the release's 6_final.odb and keeps
ports, pins, pin order, outline, placement and the clock tree. The gates
that the change leaves without loads and the new flops, which are new sinks
of existing clock leaves, are listed under ``except``. That list is written
by eco/scripts/frozen_except.py from the patch report, so it must be written
again whenever the patch changes.

The project's goals on the change are in the same file: cells added and
cells removed each at most twice what cone_patch.py predicts (423 and 39),
and no start cell moved.

``make signoff`` builds the ECO beside the release's own sign-off, then
runs the sign-off command on the ECO configuration and every own check on
the ECO database, each into its own folder under build/. The views of the
ECO are written to build/eco1/views, and their build fails unless the LEF
abstract is the same file as the release's.
