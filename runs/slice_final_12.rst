Tag slice, rebuilt from a clean build folder (slice_final_12)
============================================================

The build folders of earlier runs were lost with their machine, so the tag slice was built again from
synthesis in an empty build folder (``make views LEVEL=hn_tag_slice NUM_CORES=8`` at 188bf00, whose slice
files are those of 9c47636). It took 41 minutes on eight threads, beside a build of hn_xfer. Its figures
equal slice_final_11's: the tree took 1,016 hold buffers, the repair after the global route put 6 buffers
on 3 nets and 25 hold buffers, the detailed route converged in 7 passes, and the ECO stage's 164
threshold swaps left the same slack::

   [INFO DRT-0199]   Number of violations = 8130.
   [INFO DRT-0199]   Number of violations = 1301.
   [INFO DRT-0199]   Number of violations = 1017.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0972] 0 threshold swaps on slew, 0 pins still over their limit.
   worst slack max 11.36
   worst slack min 5.02

The whole sign-off run (``signoff run signoff/hn_tag_slice.toml --record -j 4``, from a checkout of
551f0fc, 13 minutes) passed, and the 18 figures it wrote to runs/signoff.csv equal those of
slice_final_11, so the file did not change::

   PASS  slack        36 of 36 items passed, 259 s
   PASS  electrical   13 of 13 items passed, 258 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  lvs          7 of 7 items passed, 66 s
   figures: ... setup_slack_ns=0.011362 hold_slack_ns=0.005024 ...
   SIGNOFF PASS hn_tag_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The build is repeatable at eight threads: the signed-off slice is made again by ``make`` from the
committed files. Its views are the ones the top's build top15 reads.
