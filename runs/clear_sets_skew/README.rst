Trace of the ``clk_core`` skew after the clear-sets ECO
=======================================================

These scripts traced why the skew within ``clk_core`` rose from 75.8 ps
to 76.6 ps at SS between release 1.1 and the ECO in the one call of
43fc959. The findings are in ``runs/clear_sets.rst``, section Clocks. They
were run by hand on that call's two final databases, after the call, and
are not part of ``make``.

.. code-block:: sh

   # The clock path of the latest sink, in each database
   DB=build/tlc/6_final.odb PATTERN='u_basis.regressor_new?\[36?\]*' \
     openroad -no_init -exit runs/clear_sets_skew/clock_path.tcl
   DB=build/clear_sets/6_final.odb PATTERN='u_basis.regressor_new?\[36?\]*' \
     openroad -no_init -exit runs/clear_sets_skew/clock_path.tcl

   # The wires of the path's nets, in each database
   openroad -python -exit runs/clear_sets_skew/wires.py DB NET...

   # The nets' capacitance in the SS extraction of tests/clock_report,
   # which writes build/clock_report/run/tlc.spef for the database it reads
   python3 runs/clear_sets_skew/net_caps.py SPEF NET

   # The ECO's new cells near a trunk net
   openroad -python -exit runs/clear_sets_skew/cells_near.py \
     build/tlc/6_final.odb build/clear_sets/6_final.odb \
     clknet_0_u_basis.u_work_gate.gated_clk 2

Each script fails with a ``FAIL`` line on a name that it cannot find; this
was seen once for each with a made-up net or instance name.
