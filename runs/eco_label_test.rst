Saturated label test
====================

Release 1.1 labels a pixel whose saturated flag is set 4'hC, ahead of the dim rule and the
regions. The change reaches the RTL, the reference model and the testbench as one patch to a copy
of the release 1.0 sources. The saturation run already has saturated pixels, but its frames with
them run at DIM_THRESHOLD 0 to 3, where no saturated pixel is dim, so an RTL in which the dim
label wins over the saturated one passes them. The patched testbench therefore adds a frame with
DIM_THRESHOLD = 4095 and one pixel fed with merged pairs alone. Its count stops at 4094, which is
dim under that threshold, and the pixel must come out as 4'hC. The first frame of the run also
checks the model's label of its two saturated pixels against 4'hC.

The test is ``make eco-label-test``. It copies design.json, rtl, sim, model and tb into a folder
of its own for each case under build/eco/label_test, applies the saturated label patch with
``patch -p1`` and no fuzz, and runs ``+test=saturation +seed=1`` with the simulator command of
the project's checks. A case that must fail counts only when the bench reports the new frame's
pixel wrong, so a build error or a failure elsewhere is not taken for the expected result.

Results
-------

==================  ==========================================  ========  ========
Case                Sources                                     Expected  Result
==================  ==========================================  ========  ========
bench_on_base_rtl   release 1.0 RTL, patched model and bench    fail      failed
dim_wins            patched, then the dim-wins test bug         fail      failed
patched             patched                                     pass      passed
==================  ==========================================  ========  ========

On the release 1.0 RTL both saturated pixels of the first frame and the new pixel differ from the
model in the label alone (4'hF, region 3 and 4'hE instead of 4'hC)::

    13454.050 ns ERROR frame 0 pixel 72: got 7f7ffc31, model 7c7ffc31
    14235.300 ns ERROR frame 0 pixel 849: got 53f7f048, model 5cf7f048
    saturated at 4094 and dim: frame 7 pixel 547
    31909.050 ns ERROR frame 7 pixel 547: got 7e7ff800, model 7c7ff800
    BENCH FAIL

With the dim label winning, only the new frame catches it::

    saturated at 4094 and dim: frame 7 pixel 547
    31909.050 ns ERROR frame 7 pixel 547: got 7e7ff800, model 7c7ff800
    BENCH FAIL

With the patch alone every frame matches the model::

    saturated at 4094 and dim: frame 7 pixel 547
    saturation: 8 frames ended, 8 packets received, 14565 photons taken, 142 ring packets
    BENCH PASS

The target prints one line for each case and passes in about 3 s::

    bench_on_base_rtl: as expected, failed (frame 7 pixel 547: got 7e7ff800, model 7c7ff800)
    dim_wins: as expected, failed (frame 7 pixel 547: got 7e7ff800, model 7c7ff800)
    patched: as expected, passed (frame 7 pixel 547 labelled as the model)
    eco-label-test: 3 passed, 0 failed

Without the new frame
---------------------

The same script was given the saturated label patch without the testbench's new frame. The
dim-wins RTL then passes the saturation run, and the target fails::

    bench_on_base_rtl: FAIL, expected to have failed but failed without the new case (the new case was not reached)
    dim_wins: FAIL, expected to have failed but passed without the new case (the new case was not reached)
    patched: FAIL, expected to have passed but passed without the new case (the new case was not reached)
    eco-label-test: 0 passed, 3 failed

Not run
-------

The test runs the saturation run alone, in the project's simulator. All twelve runs of the
patched testbench, in Verilator, with gate-level simulation, coverage, mutants and equivalence on
the patched sources, belong to the release 1.1 sign-off configuration (run record Sign-off of
release 1.1). The record's lines come from the frame numbering after the mutant 27 case was added
to the saturation run, which put the new frame seventh.
