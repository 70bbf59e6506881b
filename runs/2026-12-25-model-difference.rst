Timing-model difference at rr_data[386]
=======================================

Development build of commit 36e9f0f, whose layout inputs equal release 1.4's; a one-off script, not kept, read each
level's ``6_final.odb`` in the layout tool with the views' slow-corner constraints (``views_slow.sdc``, no driving
cells) and the views' SPEF, and reported the setup path from ``rr_data[386]``.

Release 1.4's view check found the eco1 levels' timing models up to 12.0 ps off the grades' at the sample ports, the
most at the setup arc of ``rr_data[386]`` at SS in the 1.0 GHz level. The port net is the same (14.94 fF in both
SPEFs), and so is the data path (802.1 and 803.0 ps at the D pin). The capture clock is not::

    heron_dir       clkbuf_leaf_168_clk_core  fanout 17   9.2 fF  slew 24.4 ps   CLK at 1201.3 ps  setup 29.9 ps  slack 339.4 ps
    heron_dir_eco1  clkbuf_leaf_168_clk_core  fanout 21  20.0 fF  slew 47.6 ps   CLK at 1209.5 ps  setup 25.2 ps  slack 351.3 ps

The eco1 stage put four new flops of the log on ``clkbuf_leaf_168_clk_core``, the leaf of the sample register
``u_line_buffer.west_data[386]``, so the register's clock comes 8.2 ps later and its setup time is 4.7 ps shorter at
the slower clock slew: the arc is 12.9 ps looser in this report, against the 12.0 ps read from the two models. The
block is not worse for it (the slack grows), and the leaf's slew of 47.6 ps is within the 60 ps limit.
