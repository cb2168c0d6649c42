Timing exceptions and the scan enable
=====================================

Every sign-off run reports ``exceptions=10 excepted_endpoints=19200 timed_endpoints=44348``. Sign-off's exception
audit (``timing/MODE/CORNER/audit.tsv`` of a whole run, rows ``covers``) gives the endpoints that each exception
reaches in each mode. The table in the specification, section Timing exceptions, lists them. 18,934 of the 19,200
lie in shift mode, and 16,372 of those are the scan enable pins of every flip-flop, reached from ``scan_en``'s
budget against the other clock (8,006 ``clk`` and 180 ``pclk`` flip-flops, each counted under a bound and a hold
cut).

Scan enable in shift mode
-------------------------

The flow constraints time ``scan_en`` against each clock's own flip-flops, with two false paths from each clock's
budget through ``scan_en`` to the other clock. We put the same two lines into ``constraints/srg_shift.sdc`` and ran
``signoff run signoff/srg.toml --only slack,constrained,exceptions,sdc`` on the layout of commit f638d19 (the
same layout as 740ea46). Slack and sdc passed. Constrained and exceptions failed::

    FAIL  constrained  18 of 19 items passed
            fail crossings/shift: clk to pclk: no bound on the paths to u_apb_regs.compare$_DFF_PP0_/SCE,
            u_apb_regs.error_flag$_DFF_PP0_/SCE and 178 more; pclk to clk: no bound on the paths to
            g_level5.u_level5.act_q$_DFFE_PP0P_/SCE, g_level5.u_level5.g_node[0].value_q[0]$_SDFF_PP0_/SCE and
            8004 more
    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 12 exceptions match no path in any mode: set_false_path at
            constraints/srg_shift.sdc:32, set_false_path at constraints/srg_shift.sdc:33

Sign-off wants every path between the clocks bounded, so the shift constraints keep the crossing bound on
``scan_en``'s other-clock paths and the change was not committed. The second failure contradicts the first (the
paths exist, and the false paths cut them); we did not look into it further, since the first alone rules the
change out.

That each scan enable pin keeps a normal check against its own clock was read from the timer, on the same
layout at ss in shift mode, with ``find_timing_paths -from [get_clocks C] -through [get_ports scan_en] -to
[get_clocks C]`` for each clock and each of setup and hold:

=========  =========  ==========  ===================  ==========================
clock      endpoints  setup slack hold slack           max or min delay paths
=========  =========  ==========  ===================  ==========================
clk        8,006      +15.632 ns  +1.463 ns            0
pclk       180        +16.420 ns  +1.903 ns            0
=========  =========  ==========  ===================  ==========================

The same query from each clock's budget to the other clock's flip-flops found 8,006 and 180 endpoints, all timed
as max delay paths. This query was run once by hand and is not part of ``make checks``.

Same-clock paths in functional mode
-----------------------------------

``scripts/check_same_clock_paths.tcl`` times every register data pin from registers of its own clock at ss in
functional mode, once with the constraints as committed and once with every ``set_false_path``,
``set_max_delay``, ``set_min_delay`` and ``set_multicycle_path`` line removed, and compares the worst setup and
hold slack of each endpoint. On the layout of commit f638d19::

    FIGURE same_clock_endpoints_clk setup 17368 hold 17368
    FIGURE same_clock_endpoints_pclk setup 529 hold 529
    ok   every clk-to-clk and pclk-to-pclk register endpoint keeps its slack without the functional exceptions

With a trial SDC read after the functional constraints, holding a false path to
``u_apb_regs.rec_in_count[31]`` (a ``clk`` register) and a 15 ns max delay to ``u_apb_regs.shadow_runs[0]`` (a
``pclk`` register), it failed::

    FAIL pclk max u_apb_regs.shadow_runs[0]$_DFFE_PP0P_/D is timed by a max or min delay
    FAIL clk max u_apb_regs.rec_in_count[31]$_DFFE_PP0P_/D is timed only without the exceptions
    FAIL clk min u_apb_regs.rec_in_count[31]$_DFFE_PP0P_/D is timed only without the exceptions
    FAIL pclk max u_apb_regs.shadow_runs[0]$_DFFE_PP0P_/D has slack 9.557246 with the exceptions and 14.557246 without
    FAIL 3 same-clock endpoints differ between the runs with and without exceptions

The check compares the worst path to each endpoint. An exception that covered only a path other than the worst
to some endpoint, and left its slack unchanged, would not show. None of the committed exceptions names a
register or a pin, so none can.
