Runs
====

One row for each run that decided something. Slack is setup at the slow corner and hold at the fast
corner, in ns, before clock trees unless the stage says otherwise. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - placement-0
     - ``2cafdff``
     - mrc_branch (`LAGS` 8)
     - detailed placement
     - +0.095
     - 0
     - -0.14
     - none (trial global route)
     - not run
     - 380,201 (synthesis)
   * - placement-0
     - ``2cafdff``
     - mrc_top
     - detailed placement
     - -2.85 (out_clk), -0.51 (lanes)
     - -44.2
     - +0.069
     - not run
     - not run
     -
   * - placement-1
     - ``9139ec7``
     - mrc_branch (`LAGS` 4)
     - detailed placement
     - +0.102
     - 0
     - -0.154
     - not run
     - not run
     - 327,109 (synthesis), 382,468 placed
   * - placement-1
     - ``9139ec7``
     - mrc_top
     - detailed placement
     - -2.87 (out_clk), +0.87 (core_clk), +1.34 (lanes)
     - -25.3
     - +0.069
     - not run
     - not run
     -
   * - route-1
     - ``5c4e426``
     - mrc_branch (`LAGS` 4)
     - routed, filled GDS, views
     - +0.734 (sign-off, routed)
     - 0
     - +0.054 (sign-off, routed)
     - none
     - 0
     - 395,178
   * - routing-1
     - ``6f70cb1``
     - mrc_top
     - filled GDS, sign-off
     - +1.15 (core_clk), +0.51 (lanes), +1.49 (out_clk), extracted
     - 0
     - +0.16, extracted
     - none
     - 0 router violations
     - 111,540 placed
   * - signoff-top-1
     - ``b847a2f``
     - mrc_top
     - whole sign-off, both modes, three corners
     - +1.121 (slow)
     - 0
     - +0.154 (fast)
     - none
     - see the record
     - 111,540 placed
   * - signoff-2
     - ``b489892``
     - mrc_branch (`LAGS` 4)
     - filled GDS, views, whole sign-off, both modes, three corners
     - +0.444 (slow)
     - 0
     - +0.073 (fast)
     - none
     - 0
     - 395,191
   * - signoff-2
     - ``b489892``
     - mrc_top
     - filled GDS, whole sign-off, both modes, three corners
     - +0.818 (slow)
     - 0
     - +0.150 (fast)
     - none
     - 0 counted (see the record)
     - 110,413 placed
   * - signoff-3
     - ``c58d765``
     - mrc_branch (`LAGS` 4)
     - filled GDS, views, whole sign-off, both modes, three corners
     - +0.767 (slow)
     - 0
     - +0.029 (fast)
     - none
     - 0
     - 394,803
   * - signoff-3
     - ``c58d765``
     - mrc_top
     - filled GDS, whole sign-off, both modes, three corners
     - +1.114 (slow)
     - 0
     - +0.160 (fast)
     - none
     - 0 counted (see the record)
     - 111,201 placed
   * - signoff-4
     - ``e96b3ac``
     - mrc_branch (`LAGS` 4)
     - fixed outline, hold repair after routing, filled GDS, views, whole sign-off
     - +0.748 (slow)
     - 0
     - +0.165 (fast)
     - none
     - 0
     - 396,388
   * - signoff-4
     - ``e96b3ac``
     - mrc_top
     - filled GDS, whole sign-off (IR check failed on stale source points, then passed alone)
     - +1.067 (slow)
     - 0
     - +0.151 (fast)
     - none
     - 0 counted (see the record)
     - 111,959 placed
   * - signoff-4b
     - ``93935bf``
     - mrc_branch (`LAGS` 4)
     - whole sign-off again on the signoff-4 layout with the later tests: SIGNOFF PASS
     - +0.748 (slow)
     - 0
     - +0.165 (fast)
     - none
     - 0
     - 396,388
   * - release-1.0
     - ``1f9f0fa``
     - mrc_branch (`LAGS` 4)
     - clean checkout, ``make signoff`` (layout identical to signoff-4), views, whole and release
       sign-off: SIGNOFF PASS
     - +0.748 (slow)
     - 0
     - +0.165 (fast)
     - none
     - 0
     - 396,388
   * - release-1.0
     - ``1f9f0fa``
     - mrc_top
     - clean checkout, ``make signoff`` (layout identical to signoff-4), views, whole and release
       sign-off: OPEN on mutants alone; release run FAIL on mutants, stopped before its
       DRC ended
     - +1.067 (slow)
     - 0
     - +0.151 (fast)
     - none
     - 0 counted (see the record)
     - 111,959 placed
   * - signoff-5
     - ``18517a0``
     - mrc_branch (`LAGS` 4)
     - clean checkout, ``make signoff`` (layout identical to release-1.0), whole sign-off: SIGNOFF PASS
     - +0.748 (slow)
     - 0
     - +0.165 (fast)
     - none
     - 0
     - 396,388
   * - signoff-5
     - ``18517a0``
     - mrc_top
     - clean checkout, ``make signoff`` (normalizer's interval limits): FAIL on the record at
       ``18517a0``, then OPEN on mutants alone at ``49656ef``; timed simulation passes at ``948ce2d``
     - +1.177 (slow)
     - 0
     - +0.107 (fast)
     - none
     - 0 counted (see the record)
     - 110,626 placed
   * - signoff-6
     - ``498b4cf``
     - mrc_branch (`LAGS` 4)
     - clean checkout, ``make signoff`` (layout identical to release-1.0), whole sign-off: SIGNOFF PASS
     - +0.748 (slow)
     - 0
     - +0.165 (fast)
     - none
     - 0
     - 396,388
   * - signoff-6
     - ``498b4cf``
     - mrc_top
     - clean checkout, ``make signoff`` (hold ends at the fullest branch's limit): FAIL on the record at
       ``498b4cf``, then OPEN on mutants alone at ``c050fc0``; timed simulation passes
     - +0.941 (slow)
     - 0
     - +0.126 (fast)
     - none
     - 0 counted (see the record)
     - 111,469 placed
   * - signoff-7
     - ``ada6c36``
     - mrc_branch (`LAGS` 4)
     - clean checkout of ``e6e305d``, ``make signoff`` (reader reports the hold limit), whole sign-off:
       SIGNOFF PASS
     - +0.791 (slow)
     - 0
     - +0.165 (fast)
     - none
     - 0
     - 397,950
   * - signoff-7
     - ``ada6c36``
     - mrc_top
     - clean checkout of ``e6e305d``, ``make signoff`` (hold ends at any running branch's limit, no hold
       until the drain): FAIL on the record at ``e6e305d``, then OPEN on mutants alone at ``027b1f7`` on
       the same build; timed simulation passes
     - +1.054 (slow)
     - 0
     - +0.128 (fast)
     - none
     - 0 counted (see the record)
     - 112,950 placed

Two records decided something without a layout: ``review-cases.rst`` (the second review's cases on the
RTL) and ``acquisition-1.rst`` (the starts from which the loops acquire, on the reference model).
