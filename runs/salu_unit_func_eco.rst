.. ============================================================================
.. salu_unit_func_eco.rst  --  revision SUB_FLOOR as a metal-only unit ECO
.. ============================================================================

===============================
Unit functional ECO (SUB_FLOOR)
===============================

Revision SUB_FLOOR (specification, section 10) is made in metal on the 1.2
base's routed unit. ``make OUTLINE=spare func-eco`` runs
``eco/sub_floor_eco.tcl`` on ``build/spare/salu_unit/final/salu_unit.odb``
with the base's sign-off extraction and chain report, and writes
``build/spare/salu_unit_func``. Its sign-off configuration is
``signoff/salu_unit_func_eco.toml`` (name ``salu_unit-func``): the unit's
locked limits, ``[frozen]`` from the base's routed DEF keeping ports,
placement, base layers, pins, pin order and outline, ``equiv`` against the
synthesis of the patched RTL and ``rtl`` and the bench against the patched
copy (``make func-sources``), and the goals of section 10.3.

1 Why the select and not op bit 0
=================================

The RTL patch forces op bit 0 into the simple-value select. Before the
spare pitch was fixed, each lane's stage 1 was measured on release 1.1's
routed unit (run s1-r11, ``make OUTLINE=compact stage1-slack``). The
compare (``old_below``) arrives at 751 ps in the low lane and 788 ps in the
high lane and has 102.6 and 77.7 ps of slack to ``simple_q``. Op bit 0
leaves its flop at 271 ps and has 507 and 447 ps of slack through the op
decoder. Driven from the compare through three spares, op bit 0 would
arrive about 580 ps later than now, so both lanes would miss by 70 to 170
ps. One level later the decoder gives a SUB select (op = 6, an AND3 with
its buffered and inverted copies). Forced off, it leaves no select active,
so the lane takes code 7's zero, which is the function of the RTL patch.
The netlist patch forces that select.

2 The patch
===========

The script finds every net from named registers. A net's function is
taken from its values under case analysis, with the registers that feed
it held at chosen words: the lane's compare is the net that equals
``old < operand`` over 30 pairs (equal, neighbouring, extreme and random),
the SUB select the nets that follow the op alone and are 1 (or 0) for code
6 only, FOLD's address select the net that is 1 exactly for address 0x00,
and the response capture the net that equals core reset released and ring
reset released and a new request not yet acknowledged. Of several equal
nets the one with the earliest arrival is taken. Each gate below is the
nearest free spare of its function to the pins it joins (the script's
record, ``reports/eco_patch.txt``).

==============================  ======================  ==================================================
Spare                           Cell                    Function
==============================  ======================  ==================================================
spare_g00_flop_a                SDFHx1 (LVT)            ``SUB_FLOOR``, on FOLD's gated clock and scan enable
spare_g00_inv_large             INVx3                   ``sub_floor`` from the flop's QN; next scan link
spare_g00_aoi22                 AOI22x1                 next state: frame_data[1] when FOLD is addressed,
                                                        else the bit itself
spare_g00_nor2                  NOR2x1                  next state held at 0 in core reset
spare_g01_nand2                 NAND2x1                 read-back: capture and FOLD address
spare_g01_nor2                  NOR2x1                  read-back: and ``sub_floor``
spare_g00_or2                   OR2x2                   read-back: into response bit 1
spare_g05_oai21                 OAI21x1                 low lane: SUB select forced off when
                                                        ``sub_floor`` and the compare (inverted form)
spare_g05_inv_large             INVx3                   low lane: 12 users of the decoder's AND3
spare_g06_inv_large             INVx3                   low lane: 31 users of its buffer
spare_g05_buf_small             BUFx2                   low lane: 3 users of its inverter
spare_g02_aoi22                 AOI22x1                 high lane: SUB select forced off when
                                                        ``sub_floor`` and the compare
spare_g02_buf_large             BUFx4                   high lane: 14 users of the decoder's AND3
spare_g02_buf_small             BUFx2                   high lane: 7 users of one inverter pair
spare_g07_buf_large             BUFx4                   high lane: 15 users of the other
spare_g02_inv_small             INVx1                   high lane: 4 users of the decoder's inverter
==============================  ======================  ==================================================

The gated clock ticks only on a FOLD or INSTR write and in reset, so the
next state takes frame_data[1] whenever FOLD is addressed; an INSTR write
addresses 0x08 to 0x0B and holds the bit. The old read data of FOLD has 0
in bit 1, so the response bit is ORed with capture, FOLD address and
``sub_floor``. The decoder's own buffers and inverters stay in place
without loads. The flop goes into core chain 0 (333 flops, the shortest
core chains are all 333) between ``u_pipe.index_port[3]`` and
``u_pipe.stage3_index[5]``, the link nearest to it: the link's net now ends
at the flop's scan input and the inverter drives the next flop, so the
chain keeps its polarity. The ECO writes the new chain report
(``build/spare/salu_unit_func/scan/chains.json``, 334 flops in chain 0),
which both levels' scan simulations read. Before routing the script checks
12 SUB results of both lanes by case analysis (v 5, x 9 floored to 0 and
wrapping to 4294967292 unfloored; v 9, x 5 gives 4; equal, zero and all
ones).

The first placement of the spares, with the forced select's drivers beside
the compare, gave -18.6 ps in the router's own extraction; one gate amid
the compare's and select's pins, with a driver for each of the decoder's
nets beside its users, gave +36.8 ps, and is kept.

3 Sign-off
==========

Run fu-1 (``signoff run signoff/salu_unit_func_eco.toml --record`` on
733ed0c's layout): ``SIGNOFF PASS salu_unit-func``, 29 checks.

==============================  ======================  ======================
Figure                          1.2 base (su-2)         after the ECO (fu-1)
==============================  ======================  ======================
cells added, removed, moved,    --                      0, 0, 0, 0
resized
nets routed again               --                      44 (the script lifted
                                                        40; at most 100)
frozen: ports, placement, base  --                      0 changes each
layers, pins, pin order,
outline
equiv                           6 of 6                  6 of 6 (1,071 registers
                                                        proved)
rtl                             7 of 7                  7 of 7 (991 of 1,071 by
                                                        proof, 64 random runs,
                                                        0 differences)
setup, hold (ps)                +54.4, +7.0             +54.2, +6.4
power                           16.34 mW                16.35 mW
drop VDD, VSS                   0.261%, 0.207%          0.261%, 0.207%
==============================  ======================  ======================

4 Stage 1 and the scan links
============================

``make OUTLINE=spare sub-floor-timing`` reports each lane's stage 1 at SS
in function and the scan links at FF in shift mode, on the base and after
the ECO, each with its own sign-off extraction (flow timing, without
sign-off's OCV).

=========================================  ===========  ===========
Path                                       base (su-2)  ECO (fu-1)
=========================================  ===========  ===========
low lane, stage 1 worst                    +68.4 ps     +49.9 ps
low lane, through the compare              +99.9 ps     +49.9 ps
low lane, through the SUB select           +489.1 ps    +49.9 ps
high lane, stage 1 worst                   +65.3 ps     +54.3 ps
high lane, through the compare             +76.9 ps     +54.3 ps
high lane, through the SUB select          +435.6 ps    +54.3 ps
hold, index_port[3] to stage3_index[5]     +17.2 ps     --
hold, index_port[3] to SUB_FLOOR           --           +6.4 ps
hold, SUB_FLOOR to stage3_index[5]         --           +42.3 ps
=========================================  ===========  ===========

The new link into the flop has the least hold margin of the unit (6.4 ps,
as fu-1's worst hold of 6.391 ps); the chain's other links and every
functional path keep theirs.

5 Scan flush of the revised unit
================================

The first scan flush of the final netlists (``make OUTLINE=spare
scan-sim``) failed chain 0 of the revised unit: length 334 measured 334,
but its output inverted. The chain is right: the new flop and its inverter
together do not invert, so scan_in still reaches scan_out unchanged. The
chain report could not say so, since the simulation took one inversion for
each listed flop and one for an inverting end. The report now lists the
inverters that an ECO puts between flops (``link_inverters``, 1 in chain 0),
and the simulation counts them. The development build's report was written
again with the ECO script's own procedures, without running the ECO again,
so that the layout judged by fu-1 stayed as it was. With it every chain of
both levels passes (36 chains on the final netlists, and the unit's 4 on
its placed netlist).

6 The top with the revised unit
===============================

The top's own layout is the 1.2 base's after its IR ECO (run se-1, ``SIGNOFF
PASS salu-eco-spare``). ``make OUTLINE=spare func-top`` merges its DEF with
the revised unit's GDS, and the revised unit's views come from fu-1's
extraction. Run ft-1 (``signoff run signoff/salu_func_eco.toml --record``)
passed 29 checks, among them ``levels`` on fu-1, ``equiv`` and ``rtl`` of
the top, the bench with the directed run on the patched copy, ``slack``
(+99.35 ps, hold +2.7 ps) and ``ir`` (VDD 7.461 mV against se-1's 7.458,
VSS 7.02 mV as se-1), and failed two. The frozen check stops with
``frozen.start is the final layout itself``: the revision keeps the top's
layout whole, so its start and its final layout are the same DEF, and a
copy of it under another name gave the same error. The goals on the frozen
check's figures (cells added, removed, moved, resized; nets routed again)
then had no figures. The frozen row stands in ``signoff/pending`` as a fault
of the command (``tool:``), and ``make func-top-unchanged`` stands in: the
layout and netlist that ft-1 judged are byte-equal to those that se-1
judged (seen to fail on a DEF with one orientation changed). The goals
file of salu-func now holds only the drop bound (7.53 mV, se-1 plus 1%);
ft-1 ran before that change, and no run of salu-func has been made since.

Flat timing across both levels with the revised unit (``make OUTLINE=spare
flat-timing-func``, run fl-s) passed in every mode at SS and FF: setup
+55.1 ps, hold +6.4 ps (the new scan link), skew 66.1 ps. The targets table
(``make targets-func``) met 14 of 14, the drop times 1.25 at 1.659% on VDD
and 1.513% on VSS. The directed SUB_FLOOR, ``saturate`` and ``rewrite``
runs passed at gate level with the revised unit in the top's patched RTL
and in the final top (``make gate-runs``), as did the scan flush of every
chain, the four-state reset check and BIST on the final netlists.

The hand-off check of the final design (``make OUTLINE=spare handoff``)
passed its constraint and pin parts and missed its timing part: the top's
slow view gives the hold-fall arcs of ``ring_in_data[1]`` to ``[4]`` 10.3 to
10.6 ps above flat timing, over the 10 ps tolerance, the view being the
more pessimistic side. The cause was the layout tool's timer in the view
session: by default it times two inputs of one gate that share a net as
switching together, which OpenSTA, used by sign-off, flat timing and the
check, does not. ``ring_in_data[1]`` reaches an AO332x1 on two inputs
(A2, A3), so the view's data arrived 10.4 ps earlier at the ring node's
frame register than flat timing's. The top's views are now written with
each input timed on its own (commits 3e783a0, 69b1d77; the setting is in
the tool layer). ``make handoff`` on the development build, with only the
top's views written again, then passed: slow hold worst +0.44 ps, slow
setup -0.39 ps, fast hold +0.23 ps, fast setup -0.20 ps, outputs within
2.6 ps. The unit's views keep the tool's default, since the top's layout
reads them; their agreement with flat timing is not measured.
