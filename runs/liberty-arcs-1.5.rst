liberty-arcs-1.5: the timing models of the derivative at the mclk reset ports
=============================================================================

The derivative ``gather_engine_8800_tp`` misses one of its layout checks on run tp-d (DEF MD5
bdc08231cb1132802b3c770b7fe7b9df). Its slow and fast timing models must lie within 1.0 ps of a
timing session of the routed layout, and the late clock-to-output arcs of ``mem_req_valid`` and
``mem_rsp_ready`` come out earlier in the model than in the session:

::

   mem_req_valid late fall: model 595.86, session 597.61 ps
   mem_rsp_ready late fall: model 597.09, session 598.77 ps
   mem_req_valid late rise: model 585.34, session 586.71 ps
   mem_rsp_ready late rise: model 579.90, session 581.24 ps
   every arc of the slow model within 1.0 ps of the timing session (4 outside)  FAIL

The fast model misses at the two late fall arcs (1.27 and 1.25 ps). Every other port lies within
0.62 ps. Release 1.2's grade missed at the same two ports by up to 1.24 ps.

Cause
-----

We reported the late path to both ports in the model writer's session (the router's timer, with
the writer's own script and settings) and in a copy of the check's session (OpenSTA, as sign-off
reads the layout), both on tp-d's slow parasitics without derates. Both paths start at
``u_mclk_reset.stage2`` and pass the synchronizer's scan bypass ``u_mclk_reset.u_bypass`` (AO22x1,
entered at B2), the rst_n tree, the AND gate and the port buffer (``output1277``, ``output1278``).
Every stage has the same delay in both timers to within 0.1 ps, except that the bypass's output
slew differs and the next stage (``rebuffer5369``, BUFx2) pays for it:

.. list-table::
   :header-rows: 1

   * - mem_req_valid late fall (ps)
     - writer's session
     - check's session
   * - clock arrival at ``u_mclk_reset.stage2/CLK``
     - 227.20
     - 227.27
   * - CLK to QN
     - 51.21
     - 51.19
   * - ``u_bypass`` B2 to Y delay
     - 27.70
     - 27.69
   * - ``u_bypass/Y`` fall slew
     - 20.53
     - 26.95
   * - ``rebuffer5369`` delay
     - 28.10
     - 29.86
   * - port buffer and wire
     - 30.41
     - 30.42
   * - arrival at the port
     - 595.63
     - 597.61

The extra 1.76 ps at ``rebuffer5369`` makes up most of the 1.98 ps between the two paths, and
no other stage differs by more than 0.09 ps. The model, read at 4.2 fF, gives 595.86 ps.

The bypass is ``Y = scan_mode & mrst_n | !scan_mode & stage2``, and the functional constraints hold
``scan_mode`` at 0, so its arcs from A1, A2 and B1 are disabled by the constant. OpenSTA still
computes the slew on the constant scan_mode net (140.5/144.4 ps fall/rise at A1, from the one BUFx12
over 28 fF of wire that ``flow/test_controls.tcl`` leaves on it, and 32.0/37.4 ps at B1 behind the
select inverter), and its slew at Y is the worst over all arcs, the disabled ones included. The A1
arc gives 27.0 ps there, above the 20.5 ps of the B2 arc that the path takes. The router's timer
reads no slew on a net that case analysis holds constant, as its repair already showed in release
1.2 (layout-8800: laying out and closing the DDR5-8800 grade, section Slew on the test controls), so
the model keeps 20.5 ps. These two ports are the only ones whose latest path runs through the mclk
bypass. The model's load axis is not at fault, because the same tables agree with the session once
the slews agree (Fix tried, below).

The disabled arcs were turned off in turn in the check's session (slow corner):

.. list-table::
   :header-rows: 1

   * - session
     - Y slew r/f (ps)
     - mem_req_valid late r/f (ps)
     - mem_rsp_ready late r/f (ps)
   * - as the check runs it
     - 29.90 / 26.95
     - 586.71 / 597.61
     - 581.24 / 598.77
   * - A1 to Y disabled
     - 25.53 / 21.70
     - 585.67 / 596.08
     - 580.20 / 597.25
   * - B1 to Y disabled
     - 29.90 / 26.95
     - 586.71 / 597.61
     - 581.24 / 598.77
   * - A1, A2 and B1 to Y disabled
     - 24.19 / 20.52
     - 585.35 / 595.74
     - 579.88 / 596.91
   * - model
     -
     - 585.34 / 595.86
     - 579.90 / 597.09

So A1 sets the slew, and B1 comes next once A1 is gone. Release 1.4's grade (DEF 26fa6fff) has an
AO22x2 in that place, whose A1 sees 83.6/80.3 ps, and its models pass. We read only those slews
there and did not trace its paths.

Fix tried
---------

A copy of tp-d's final database (run arcs-a, in a folder of the worktree's build cache, not kept)
got one BUFx2 (``scan_mode_mclk12122``) on the scan_mode net, placed beside the bypass at
(80.5, 72.6) um. It drives only ``u_mclk_reset.u_bypass/A1`` and ``u_mclk_reset.u_select_invert/A``
and is dont_touch, like the net's BUFx12. The existing cells were locked while the new one was
legalized. The two nets were routed again, with no router violation, and fillers were put back.
Parasitics came from ``flow/extract.tcl``, the models from ``flow/timing_view.tcl`` with
``tools/timing_view_setup.tcl``, and the check from ``checks/liberty_arcs.py`` with tp-d's hand-off
constraints, so both sides changed only by the buffer. The DEF of arcs-a has MD5
2f34b0c284a0c23155b32c94dba46723.

.. list-table::
   :header-rows: 1

   * - arc, model / session (gap), ps
     - tp-d
     - arcs-a
   * - slow, mem_req_valid late fall
     - 595.86 / 597.61 (-1.74)
     - 595.89 / 595.97 (-0.08)
   * - slow, mem_req_valid late rise
     - 585.34 / 586.71 (-1.37)
     - 585.37 / 585.70 (-0.33)
   * - slow, mem_rsp_ready late fall
     - 597.09 / 598.77 (-1.68)
     - 597.11 / 597.14 (-0.03)
   * - slow, mem_rsp_ready late rise
     - 579.90 / 581.24 (-1.34)
     - 579.93 / 580.23 (-0.30)
   * - fast, mem_req_valid late fall
     - 334.06 / 335.34 (-1.27)
     - 334.08 / 334.10 (-0.01)
   * - fast, mem_rsp_ready late fall
     - 334.71 / 335.96 (-1.25)
     - 334.72 / 334.72 (+0.01)
   * - arcs outside 1.0 ps, slow / fast
     - 4 / 2
     - 0 / 0

::

   mem_* out: 45 ports, largest gap -0.66 ps (mem_req_addr[31] early fall)
   fab_* out: 135 ports, largest gap +0.61 ps (fab_out_data[127] late fall)
   every arc of the slow model within 1.0 ps of the timing session (0 outside)  PASS
   every arc of the fast model within 1.0 ps of the timing session (0 outside)  PASS

The model hardly moves (+0.03 ps). The session comes down to it, because the bypass's A1 now sees a
sharp edge. The remaining 0.3 ps on the rise arcs is likely the A2 arc (the reset port's, 38 ps at
A2), whose rise slew at Y lies just above the B2 arc's by the cell's tables. It was not measured.

Not done
--------

- The buffer was not put into the flow. ``flow/test_controls.tcl`` and the ECO serve every level's
  layout and were not changed, so tp-d's DEF and views stand, and the check still fails on them.
  A change there needs a new run of the derivative, which was not made. Sign-off, the other layout
  checks and the timing of the whole design were not run on arcs-a.
- The writer was not made to read slews on constant nets. Freeing scan_mode's case analysis in its
  session would put the scan-mode arcs into a functional model, and we found no setting of the
  writer for this.
- The check's session was left as it is, because it reads the layout as sign-off does.
- Only the mclk synchronizer was changed. The fclk and rclk bypasses hang on the same scan_mode
  net and were not looked at.
- Releases 1.0 to 1.4 and the grade's build were not touched.
