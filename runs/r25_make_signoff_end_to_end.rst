r25: make signoff from a clean checkout, end to end
====================================================

``make signoff`` had never reached its end in one run: run one step after another, r23's run took 3 hours 50 minutes to reach the B0 top's sign-off, with that run and the own checks still ahead, and was stopped there. Its steps now run in two lanes (980dfb2, ``flow/signoff_steps.sh``): the layouts, the B0 ECOs and the own checks in one, and the whole sign-off runs in the other, one at a time, each as soon as the layout that it reads is built. A step still waits for every step whose results it reads, and is not run when one of them failed.

The run
-------

Commit 980dfb2 was checked out into a fresh worktree whose ``build/`` was a link to an empty cache folder, and ``make signoff SIGNOFF_RECORD=--record LAYOUT_THREADS=8`` ran from 01:25 (the sign-off runs at ``-j 4``). Every level's final DEF came out identical to r22 b's and r23's (SHA-256 slice ``10a1574a...``, packer ``96d65944...``, top ``bcc20751...``), so the top in this run is r22 b's layout, before r24's slow-edge step. The table at the end of the run:

.. code-block:: text

    step                         start    end      verdict
    layout-xfb_slice             01:25:47 01:26:53 pass
    layout-xfb_packer            01:26:53 01:28:56 pass
    layout-xfb_top               01:28:56 02:10:55 pass
    b0-packer                    02:10:55 02:11:22 pass
    b0-synth-xfb_packer          02:11:22 02:11:29 pass
    b0-top                       02:11:29 02:13:02 pass
    signoff-xfb_slice            01:26:58 01:43:19 SIGNOFF PASS
    signoff-xfb_packer           01:43:19 02:24:48 SIGNOFF PASS
    signoff-xfb_top              02:24:48 03:18:39 SIGNOFF OPEN
    b0-signoff-xfb_slice         03:18:39 03:35:56 SIGNOFF PASS
    b0-signoff-xfb_packer        03:35:56 04:15:42 SIGNOFF PASS
    b0-signoff-xfb_top           04:15:42 05:05:44 SIGNOFF OPEN
    check-own                    02:13:02 02:13:51 pass
    check-floorplan              02:13:51 02:13:59 FAIL (exit 2)
    check-flat-timing            02:13:59 02:19:03 pass
    check-flat-skew              02:19:03 02:21:41 pass
    check-power                  02:21:41 02:36:57 pass
    17 steps, 1 failed

Steps
-----

The verdict lines of the whole sign-off runs::

    SIGNOFF PASS xfb_slice: 28 passed
    SIGNOFF PASS xfb_packer: 27 passed
    SIGNOFF OPEN xfb_top (not signed off): 27 passed; open: electrical, goals
    SIGNOFF PASS xfb_slice_b0: 27 passed
    SIGNOFF PASS xfb_packer_b0: 27 passed
    SIGNOFF OPEN xfb_top_b0 (not signed off): 27 passed; open: electrical, goals

A run whose every miss stands on the pending list ends ``SIGNOFF OPEN`` and exits with 0, so the table counts both tops' steps as passed; neither top is signed off. The top's open items are slew and the die area (A0)::

    OPEN  electrical   7 of 13 items passed, 565 s
            fail slew/func/SS: 11 pins over; worst rebuffer48993/A 0.3542 ns (at most 0.32), rebuffer49040/A 0.3427 ns (at most 0.32)
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.0252e+05 (at most 92000)

and the same two in B0, whose frozen (7 of 7), levels (2 of 2), LVS, DRC and timing checks pass. Setup and hold are +5.1 and +3.8 ps in both steppings, as in r22 b. The B0 top's run reads the slice's report from the B0 copy and its levels check now passes whole (r23 had to take a pending row out first).

The own checks' steps, each of which passes when every miss it finds stands on the pending list: ``check-own`` (scan flush, four-state reset, SLVT share, spares; only the packer's spare spread open), ``check-flat-timing`` (setup -3.0 ps at SS on one end, early partition inputs open), ``check-flat-skew`` (162.8 ps at SS, 152.4 ps at FF, both open) and ``check-power`` (14.84%, passes). ``check-floorplan`` failed, below.

The whole run took 3 hours 40 minutes; its steps add up to 4 hours 50 minutes.

What it found
-------------

- The floor plan check failed on the packer: ``FAIL pins res_*: 643 south vs west and south, each edge used``. Its target still held the result bus split between the packer's west edge and its foot, which r17 revised to the foot alone (design review, R9; Floor plan, packer section). The check had not been run on the packer since. The target now holds the revised plan, and a new damaged case that moves one result pin to the west edge fails as it must (a3e51fb).
- The top's whole run is ``SIGNOFF OPEN``: it fails only where the pending list says, on slew (r22 b's 11 pins at SS) and the die area. r24 (860f476, after this run's commit) mends the slew on a new layout of the top; that layout has not been through ``make signoff``.
- The own checks on r22 b's layout give what r22 b and r23 recorded: flat setup -3.0 ps on ``scan_in[3]``, flat skew 162.8 ps at SS and 152.4 ps at FF, idle power 14.84%, and the listed early partition inputs and packer spare spread. Each miss is on the pending list, so each check step passes.
- The ``--record`` rows of every configuration equal those already in ``runs/signoff.csv``; the run changed nothing in the table.

The two lanes ran side by side for most of the run: the top's layout (41 minutes, ECO stage included) ran beside the slice's and the packer's sign-off runs, and the own checks beside the packer's and the top's. The machine's memory in use, read once a minute, peaked at 44.2 GB of 47 GB at 03:08, when two partial sign-off runs of r24's top and its flat timing check ran in the working build beside this run's top sign-off; every other reading was at most 31.9 GB. Two top sign-offs side by side, even partial ones, come too near the machine's memory.
