Metal-only change of the saturated label
========================================

Release 1.1 labels a saturated pixel 4'hC ahead of the dim rule and the regions. The label and
the flags are registered together in the classifier's output stage, so the change is
combinational in front of the four label registers: label bits 3 and 2 become label | saturated
and bits 1 and 0 label & !saturated, where saturated is the D net of the flag's register
(out_pixel[28]). It is made on the base's final database by the stage ``make eco``, in its own
folder ``build/eco/flow``, with five spare cells of one cluster: an inverter for !saturated, two
AO21 (A1 and A2 on the label bit, B on saturated) and two OA21 (A1 and A2 on the label bit, B on
!saturated).

Method
------

The stage runs three sessions.

1. Edit (``flow/pacc_slice/label_eco.tcl``). Picks the cluster nearest the four label registers
   that still has two AO21, two OA21 and an inverter, probes one of them while it is dont_touch,
   clears dont_touch on exactly those five, takes their inputs off the cluster's tie net and
   connects them. A changed net that lies on M1 to M4 alone loses its wire and is routed again
   whole. A changed net with wire above M4 keeps that wire, loses the branch on M1 to M4 that led
   to the pin it no longer has, and gets a tap where the kept wire comes down to M4.
2. Route (``flow/eco_route.tcl``), a scratch session from the edited DEF. Every other net becomes
   special, with its wire as fixed shapes, so the router can neither move nor reroute it. A
   tapped net's new pins move to a net of their own with a block pin on each tap. Only the
   changed nets are routed, on M2 to M4, and their wires are written out.
3. Splice (``flow/eco_splice.tcl``). The new wires join what each net kept, in the edited
   database. The router's wiring check (opens, dead ends, rings) and its rule check on the whole
   layout stop the stage on any fault. The fillers of the base stay as they are, since no cell
   was added or moved, and the GDS is merged from the DEF as the base's is.

Trials
------

The method was first tried on a copy of the release 1.0 database with five cells put in place of
fillers. Routing the changed nets with 44,691 nets held took 5 s with no violation, and the
splice left no fault once new segments ended at the kept via's centre. Before that, each tap
showed a dead end at the via, because the wires met only by overlap.

On the base of release 1.1 the first splice gave 92 wiring faults (83 dead ends, 3 opens and 6
ties on three label nets), and the next 8. The router had entered each tap through a via beside
the kept via's centre and left stubs on the block pin, and shortening a segment to the centre
had cut it off from that via. The fix removes the router's stubs and patches inside the block
pin, ends a segment that runs through the kept via at its centre, and joins every other point
where the new wire reaches the pin to the centre with a short segment.

.. code-block:: text

   eco check: 92 wiring faults        (first splice)
   eco check: 8 wiring faults         (segments ended at the centre, stubs kept)
   eco check: 0 wiring faults
   eco check: 0 routing violations

The first sign-off of the change failed its frozen check on M1 to V3, because the configuration
listed the layers that may change, whereas the check holds the listed layers to the start. It now
lists V4 to M9 and Pad, which leaves M1 to M4 and the vias between them free:

.. code-block:: text

   FAIL  frozen       6 of 13 items passed
         fail layer/M1: 10 changes: _17229_ (VIA12 new at 70.605 14.661), ...
   (after the change of the list)
   PASS  frozen       18 of 18 items passed

Result
------

From the trial of release 1.1 on the base built here (the figures of the release run are in the
run record Sign-off of release 1.1).

.. code-block:: text

   eco: cluster spare_08, 15.9 um on average from the label registers
   eco: refused while dont_touch, spare_08_inv_0/A: ODB-0370
   eco: dont_touch cleared on spare_08_inv_0 (INVx1_ASAP7_75t_R) at 70.659 14.175 um
   eco: dont_touch cleared on spare_08_ao21_0 (AO21x1_ASAP7_75t_R) at 70.092 14.445 um
   eco: dont_touch cleared on spare_08_ao21_1 (AO21x1_ASAP7_75t_R) at 70.416 14.445 um
   eco: dont_touch cleared on spare_08_oa21_0 (OA21x2_ASAP7_75t_R) at 70.389 14.715 um
   eco: dont_touch cleared on spare_08_oa21_1 (OA21x2_ASAP7_75t_R) at 70.767 14.715 um
   eco: label bit 3 through spare_08_ao21_0 into u_classifier.out_pixel[27]
   eco: label bit 2 through spare_08_ao21_1 into u_classifier.out_pixel[26]
   eco: label bit 1 through spare_08_oa21_0 into u_classifier.out_pixel[25]
   eco: label bit 0 through spare_08_oa21_1 into u_classifier.out_pixel[24]
   eco route: 44611 nets held, 11 nets to route
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 11

The eleven nets are the four label nets (each keeping its M5 and M6 wire and tapped at the via
where it came down to M4), the four new nets into the label registers, the saturated flag's net
(on M2 and M3 in the base, routed again whole), the new !saturated net and the cluster's tie
net. The worst setup and hold of the whole layout did not move. At the label registers, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - label register D
     - base setup SS
     - change setup SS
     - base hold FF
     - change hold FF
   * - bit 0
     - +355.7
     - +290.0
     - +78.9
     - +94.3
   * - bit 1
     - +375.7
     - +304.7
     - +72.1
     - +91.0
   * - bit 2
     - +341.9
     - +280.5
     - +85.1
     - +85.5
   * - bit 3
     - +405.8
     - +329.3
     - +81.9
     - +89.2

These per-register figures come from the layout tool's timing of each database with its
extracted parasitics, one corner a session. The sign-off command times every endpoint of the
layout, the label registers included, so their slack also lies within its worst figures for the
change (setup +29.1 ps at SS, hold +10.3 ps at FF), whose paths lie elsewhere. It does not list
the label registers' own slack, so the table stays the layout tool's.
The spare cluster used and the other 64 are marked in ``runs/eco_spares.png``.
