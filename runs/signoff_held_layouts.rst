Sign-off at the head with three layouts held to their releases
==============================================================

The project was cloned afresh at commit 88915a6, ``build/`` was linked to a new empty folder under
``/var/cache``, and ``make signoff`` was run once at four threads for the layout steps, with
``SIGNOFF_FLAGS="--record"``. The commit holds the RTL of release 1.5, the base of release 1.6 and
the square of release 1.7 (layout pacc_slice_square_1250), unchanged, and adds the digests of both
squares and the digest check of every released layout. Release 1.7 stays declared at 384b429;
between the two commits only ``make signoff``, the digest check, the tools list and the records
(documents, pictures and runs/signoff.csv) changed, none of them an input of synthesis or of a
layout stage.

The run checked the free space of ``build/`` (45 GB, at least 30 needed), the sign-off runs' cores
(four runs at ``-j 3`` on 15 cores) and the layouts' threads (three layouts at four threads on 15
cores). It built three layouts side by side, each in its own folder: the base (``build/flow``), the
released square (``build/square_1250/flow``) and the square of release 1.6 (layout
pacc_slice_square, ``build/square/flow``). It held all three to the digests of their releases and
saw the check fail on each layout's two cases, ran the sign-off command under its four
configurations side by side, then each signed-off layout's checks, floorplan check, trunk and risk
reports, views with their read-back, the equivalence of its synthesized, placed and routed
netlists, the census on its netlists, the abstract against release 1.5's with its failing cases,
the M9 strap check, the trunk report on a faulty copy and the scan chain list with its check and
failing cases, then the trial change in metal on both signed-off layouts side by side under the
change configurations of both grades, and last the bench tests outside the command.

It ended with exit 0 after 7,577 s. The command printed SIGNOFF PASS for all four configurations,
each with 28 checks passed::

   SIGNOFF PASS pacc_slice_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pacc_slice_square_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pacc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pacc_slice_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project step passed. ``--record`` wrote the rows of all four configurations of
runs/signoff.csv again, and the file came out unchanged: every figure of the four configurations
equals release 1.7's.

Wall time
---------

Times come from the modification times of each step's last file in the build folder.

=================================================  ==========  =========
Step                                               Ended at    Took
=================================================  ==========  =========
synthesis of the three layouts, side by side       12 s        12 s
square of release 1.6 to its GDS                   399 s       387 s
1.5:1 layout to its GDS                            415 s       403 s
released square to its GDS                         424 s       412 s
digests of the three layouts and their cases       431 s       7 s
sign-off, four configurations side by side         3,554 s     3,123 s
1.5:1 layout's checks, reports, views, read-back,  4,665 s     1,111 s
equivalence, census, view and chain checks
released square's checks, reports, views,          5,745 s     1,080 s
read-back, equivalence, census, view and chain
checks
trial change in metal, both layouts side by side   7,522 s     1,777 s
bench tests outside the command                    7,577 s     55 s
=================================================  ==========  =========

The third layout added 9 s to the layout step (424 s against release 1.7's 415 s). The whole run
took 432 s less than release 1.7's, whose sign-off runs shared the machine with CI.

The three layouts against their releases
----------------------------------------

Each layout's final DEF and netlist equal those of its release run, byte for byte, and each
layout's two cases fail as they must (``make release-digests``)::

   layout-digests pacc_slice: build/flow/6_final.def equal to release 1.6 (e307491)
   layout-digests pacc_slice: build/flow/6_final.v equal to release 1.6 (e307491)
   layout-digests pacc_slice: build/digest_cases/pacc_slice/moved/6_final.def differs from release 1.6 (e307491)
   layout-digests-cases pacc_slice: moved fails as it must
   layout-digests pacc_slice: build/digest_cases/pacc_slice/missing/6_final.v missing
   layout-digests-cases pacc_slice: missing fails as it must
   layout-digests pacc_slice_square: build/square/flow/6_final.def equal to release 1.6 (e307491)
   layout-digests pacc_slice_square: build/square/flow/6_final.v equal to release 1.6 (e307491)
   layout-digests pacc_slice_square: build/digest_cases/pacc_slice_square/moved/6_final.def differs from release 1.6 (e307491)
   layout-digests-cases pacc_slice_square: moved fails as it must
   layout-digests pacc_slice_square: build/digest_cases/pacc_slice_square/missing/6_final.v missing
   layout-digests-cases pacc_slice_square: missing fails as it must
   layout-digests pacc_slice_square_1250: build/square_1250/flow/6_final.def equal to release 1.7 (384b429)
   layout-digests pacc_slice_square_1250: build/square_1250/flow/6_final.v equal to release 1.7 (384b429)
   layout-digests pacc_slice_square_1250: build/digest_cases/pacc_slice_square_1250/moved/6_final.def differs from release 1.7 (384b429)
   layout-digests-cases pacc_slice_square_1250: moved fails as it must
   layout-digests pacc_slice_square_1250: build/digest_cases/pacc_slice_square_1250/missing/6_final.v missing
   layout-digests-cases pacc_slice_square_1250: missing fails as it must

The lines on the other file of each case (equal, as it should be) are left out above. Before the
run, the check was also seen to fail on a digest file with one line (``holds no two digests``) and
on a missing digest file, in the working checkout. The digests of the two squares were written by
``make layout-digests-write`` from the release runs' own folders: release 1.6's run at e307491 for
pacc_slice_square and release 1.7's at 384b429 for pacc_slice_square_1250, both at THREADS=4 from
an empty build folder. Also before the run, the square of release 1.6 was built at commit cdb1a9e
in an empty folder at four threads and gave the same two files.

The square of release 1.6 was not signed off again. Its release run is release 1.6's (run record
Sign-off of release 1.6), and the equal digests carry it over, with its figures.

Figures
-------

Slacks of mode func, in ps, and the sign-off power figure, from the sign-off command's figures of
this run. They equal release 1.7's (run record Sign-off of release 1.7).

===========================  =============  ==============  =============  ==============
figure                       base, 888.8    base, 800       square, 888.8  square, 800
===========================  =============  ==============  =============  ==============
setup at SS                  +116.6         +30.5           +114.6         +28.5
hold at FF                   +8.6           +8.6            +5.4           +5.4
power_mw                     43.415         46.190          43.380         46.152
===========================  =============  ==============  =============  ==============

The trunk and risk reports of both signed-off layouts are byte-identical to those of the release
1.7 run. The read-back of the views passed 10 of 10 on each layout. The trial change in metal gave
what release 1.7's did: on the base, spare_48 at 12.66 um from u_ring.a_data[5]; on the square,
spare_37 at 12.07 um from u_bank0.behind2_word[46]; on each, 4 nets routed again on M1 to M4, the
floorplan check with 0 failures and the change configurations' five checks passing under both
grades (``SIGNOFF PARTIAL``, not signed off, as the change configurations are meant to run).

The GDS files are not held by any project check, since the digests cover the DEF and the netlist
only. A one-off reading outside the project found each layout's GDS equal to its release's record
by record, apart from the dates that the writer puts in each library and structure header.

What was not run
----------------

- The square of release 1.6 under its sign-off configuration (``make signoff
  SQUARE_LAYOUT=pacc_slice_square``), by design: its digests equal release 1.6's.
- ``make base-compare``, since no digest differed.
- ``make hold-classes``, the pictures and the power breakdown by group, since no layout changed.
- .ci/run, which ran on a clean clone of the final commit after this run (README, section Status).
