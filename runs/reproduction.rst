Reproduction of b6fe801
=======================

The routed database of the first full sign-off (``runs/signoff_first.rst``)
was built in a second work folder and then adopted. To show that the
committed flow makes it, ``make route`` ran at 3d9b65d into an empty
``build/tlc`` at 8 threads. Since b6fe801 only the floorplan check, the
picture script and a Makefile line of the own checks have changed.

Every database it wrote is the same file as the adopted one::

    1_synth.v        same bytes
    2_floorplan.odb  5d5848a5e16f4e430cbc1a02bfef4966  both
    3_place.odb      f676cbb066b2bac67dc06b842eb0d51e  both
    4_cts.odb        8e33cd170f23a1b3794a924a3a66620b  both
    5_1_grt.odb      a2e830ce01b5a84d97758aec9725a879  both
    5_route.odb      0121652b2628cf9b699dc94fc90f9911  both

The logs repeat the adopted run's figures: three balance buffers and
4,891 hold buffers at the clock tree, and a detailed route of
454,562 um with no violation. The figures of ``runs/signoff_first.rst``
therefore stand for the committed flow of b6fe801.

Stage times at 8 threads, with other work on the machine::

    synthesis          4 min      placement     7 min
    clock tree         6 min      global route  13 min
    detailed route    56 min (30.7 GB peak)

The final stage and the sign-off were not run again, since their inputs
are the same files.
