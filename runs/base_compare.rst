The base against release 1.3
============================

Chips integrate the release 1.3 layout, so the base built at a later commit must equal the layout
built from d654aa4: the same cells in the same places, every wire and via, and the same pins and
outline. ``make base-compare`` builds d654aa4 from ``git archive`` in a folder of its own
(``build/base_release_1_3``) at the same thread count, and compares the DEF and the netlist of its
final stage with those of the base built at the current commit. The flow repeats exactly at a
fixed thread count, so equal layouts give byte-identical files. Where either file differs, the
sign-off command's frozen check runs under ``signoff/pacc_slice_base.toml`` and lists what moved.

The frozen check cannot stand alone here, because it refuses a start file that equals the final
one (``frozen.start is the final layout itself``), which is the outcome that the comparison has to
show. Its database form is no way round either, since the sign-off command's OpenROAD cannot read
the router's database (``incompatible database schema revision 0.139 > 0.129``).

Seen to fail
------------

A scratch clone took the hold floor of the base's plan from 9 to 8 ps, a change of one setting in
the shared routed fix-up. Its fix-up then rerouted 638 nets in place of 964, and the comparison
failed::

    base-compare: 6_final.def differs from release 1.3 (d654aa4)
    base-compare: 6_final.v differs from release 1.3 (d654aa4)
    FAIL  frozen       14 of 28 items passed, 107 s
            fail netlist: 812 changes: _41080_ (was INVx1_ASAP7_75t_R A=hold6014.Y, is INVx1_ASAP7_75t_R A=_41079_.Y), ...
            fail placement: 386 changes: hold5686 (was 111.456 22.68 R0, is 31.266 5.67 MX), ...
            fail base_layers: 1709 changes: FILLER_100_2331 (FILLER_ASAP7_75t_R gone from 126.684 27.54 R0), ...
            fail layer/M1: 363 changes: ...

The release run's comparison is in runs/signoff_release_1_4.rst.
