.. ----------------------------------------------------------------------
.. runs.rst    Table of flow runs of both levels
.. ----------------------------------------------------------------------

=====================================
Flow runs
=====================================

Each run of the flow that decided something is listed below, with its record where one was written. Slack is read
at placement with placement parasitics: setup at the slow corner and hold at the fast corner, with ideal clocks.
Overflow is the share of global placement's tiles that its routability estimate found overflowed (GPL-0042).
DRC counts are the markers that detailed routing left. Cell area and cells leave out tap cells, and
at the slice they leave out the partitions and banks. Figures that the first runs' reports no longer hold are
marked as not recorded.

The following table lists the runs.

=================  =========  ==============  =========  ============  ============  ============  =========  ===============  ============  ===========
Run                Level      Stage reached   WNS (ps)   TNS (ps)      Hold (ps)     Overflow      DRC count  Cell area (um2)  Cells         Commit
=================  =========  ==============  =========  ============  ============  ============  =========  ===============  ============  ===========
llr_port_place_1   llr_port   placement       -82.6      not recorded  not recorded  not recorded  not run    not recorded     not recorded  uncommitted
llr_port_place_2   llr_port   placement       -103.4     -11,959.7     -0.2          not recorded  not run    6,107.0          32,488        uncommitted
llr_port_place_3   llr_port   placement       +52.3      0.0           -0.1          0.39%         not run    6,125.9          32,563        uncommitted
llr_port_place_4   llr_port   placement       +52.3      0.0           -0.1          0.39%         not run    6,125.9          32,563        uncommitted
llr_slice_place_1  llr_slice  placement [1]_  -1,565.4   -3,371,091.5  -1,108.5      6.58%         not run    3,978.9          26,009        uncommitted
llr_slice_place_2  llr_slice  placement       -1,139.5   -2,897,683.3  -2,090.3      2.43%         not run    3,796.5          24,960        uncommitted
llr_slice_place_3  llr_slice  placement       +14.7      0.0           +15.3         3.56%         not run    3,424.3          22,557        uncommitted
llr_slice_place_4  llr_slice  placement       +45.3      0.0           +15.3         3.54%         not run    3,428.0          22,578        uncommitted
llr_port_cts_3     llr_port   clock tree      >= 0       0.0           +10.0 (flow)  not recorded  not run    6,861 + 4.8%     not recorded  68ac237
llr_port_grt_2     llr_port   global route    not rec.   not recorded  not recorded  0 edges       not run    not recorded     39,477        fbf6462
llr_port_route_1   llr_port   sign-off [3]_   +33.0      0.0           +4.5          0 edges       9,512      7,166            not recorded  d11c49e
llr_port_route_2   llr_port   detailed route  not rec.   not recorded  not recorded  0 edges       stopped    not recorded     not recorded  294a091
llr_port_route_3   llr_port   sign-off [4]_   +25.1      0.0           +5.1          0 edges       7,357      6,893            40,480        294a091
llr_port_route_4   llr_port   sign-off [6]_   +10.3      0.0           +10.0         0 edges       6,977      6,706            36,954        f1b611f
llr_port_cts_4     llr_port   pass 0 [9]_     +3.1       0.0           +9.5          0 edges       12,909     6,009            33,596        5966baf
llr_slice_route_2  llr_slice  sign-off [5]_   >= 0       0.0           -13.7         0 edges       0          not recorded     not recorded  294a091
llr_slice_route_3  llr_slice  sign-off [7]_   +6.9       0.0           -4.2          0 edges       374        3,955.1          26,370        cf47618
llr_slice_route_4  llr_slice  sign-off [8]_   +5.2       0.0           -12.5         0 edges       398        3,988.0          27,918        7e7f39e
llr_slice_route_1  llr_slice  final report    -1.8 [2]_  -1.8          -12.4 [2]_    0 edges       0          4,076            32,618        d11c49e
llr_port_route_5   llr_port   sign-off [10]_  +11.8      0.0           +9.0          0 edges       0          6,320            36,348        73033af
llr_slice_grt_5    llr_slice  global route    +0.2       0.0           not recorded  not recorded  not run    not recorded     not recorded  73033af
llr_slice_grt_7    llr_slice  global route    not rec.   not recorded  not recorded  1,802 edges   not run    not recorded     not recorded  171014e
release_1          llr_port   sign-off [11]_  -8.2       -44.4         +9.8          0 edges       0          6,306.7          36,289        171014e
release_1          llr_slice  sign-off [12]_  +3.2       0.0           -2.6          0 edges       0          3,684.5          24,277        342d476
release_2          llr_port   sign-off [13]_  +3.8       0.0           +10.0         0 edges       0          6,300.0          36,234        019e5d9
release_2          llr_slice  sign-off [14]_  +12.5      0.0           -19.4         0 edges       0          4,078.5          29,791        019e5d9
release_3          llr_port   sign-off [15]_  +3.8       0.0           +10.0         0 edges       0          6,300.0          36,234        4192455
release_3          llr_slice  sign-off [16]_  +12.5      0.0           +8.9          0 edges       0          3,675.7          24,260        4192455
release_4          llr_port   sign-off [17]_  +3.8       0.0           +10.0         0 edges       0          6,300.0          36,234        dae24f1
release_4          llr_slice  sign-off [18]_  +12.5      0.0           +8.5          0 edges       0          3,675.9          24,263        dae24f1
release_5          llr_port   sign-off [19]_  +3.8       0.0           +10.0         0 edges       0          6,300.0          36,234        0d82ff6
release_5          llr_slice  sign-off [20]_  +12.5      0.0           +8.5          0 edges       0          3,675.9          24,263        0d82ff6
llr_slice_cts_5    llr_slice  global route    +19.1      0.0           +10.1 [21]_   0 edges       not run    3,712.6          24,683        af82e86
llr_port_grt_3     llr_port   global route    -36.3      -36.3         not recorded  0 edges       not run    not recorded     36,841        f6ceca0
llr_slice_route_7  llr_slice  detailed route  +22.7      0.0           -1.9          0 edges       0          not recorded     not recorded  4889583
release_6          llr_port   sign-off [22]_  +28.4      0.0           +10.0         0 edges       0          6,364.1          36,705        e1db89b
release_6          llr_slice  routed [23]_    +41.0      0.0           -10.9         0 edges       0          not recorded     not recorded  e1db89b
release_7          llr_port   sign-off [24]_  +28.4      0.0           +9.9          0 edges       0          6,364.2          36,706        7ce3538
release_7          llr_slice  sign-off [25]_  +27.7      0.0           +8.5          0 edges       0          3,738.3          24,853        7ce3538
release_8          llr_port   sign-off [26]_  +2.2       0.0           +6.3          0 edges       0          6,389.1          36,929        d60914f
release_8          llr_slice  sign-off [27]_  +24.2      0.0           +6.4          0 edges       0          3,740.3          24,942        d60914f
=================  =========  ==============  =========  ============  ============  ============  =========  ===============  ============  ===========

.. [1] The flow check after placement failed on 24 unconstrained endpoints (record ``llr_slice_place_2.rst``).
.. [2] Sign-off timing (``signoff run --only ...timing and layout groups``, output ``build/signoff/llr_slice.layout1``)
   on the routed slice, timed with partition views from the partition's global routing. Cells and area are the
   slice's own standard cells with hold buffers.
.. [3] Whole ``signoff run`` on the routed layout (record ``llr_port_route_1.rst``): slack over both modes and corners,
   cell area from the sign-off figures.
.. [4] Whole ``signoff run`` on the routed layout (record ``llr_port_route_2.rst``); cell area from the final report.
.. [5] ``signoff run`` on the routed slice, not finished at the time of this table: slack over both modes and
   corners (record ``llr_slice_route_2.rst``).
.. [6] Whole ``signoff run`` on the layout built by make from the RTL with the FIFO fix (record
   ``llr_port_route_4.rst``): slack over both modes and corners, cell area from the sign-off figures, cells without
   taps and fill.
.. [7] Whole ``signoff run --record`` on the slice built on run ``llr_port_route_4``'s views (record
   ``llr_slice_route_3.rst``): slack over both modes and corners; the DRC count is the router's after the ECO, and
   sign-off's DRC found 717 markers in the flat layout.
.. [8] Whole ``signoff run --record`` on the slice with the grid and clock-tree changes of commit 7e7f39e (record
   ``llr_slice_route_4.rst``); sign-off's DRC found 712 markers in the flat layout.
.. [9] Trial 3 of record ``llr_port_cts_4.rst``, from the placement at window depth 32, with clock gates copied
   beside their registers: slack on global-route parasitics, cell area and cells after global routing without taps.
   Detailed routing was stopped as its pass 1 began, at the 12 GB memory limit; the DRC count is that of pass 0.
.. [10] Whole ``signoff run --record`` on the layout built by make at window depth 32 with the gate copies
   (record ``llr_port_route_5.rst``): every layout and timing group passes; coverage and gate-level runs fail on the
   RTL's ``protocol`` fault of that commit. Cells are sign-off's placed cells.
.. [11] Whole ``signoff run`` of the release run (record ``release_1.rst``): slack over both modes and corners,
   TNS of the 16 failing outputs; cells and area are sign-off's placed cells.
.. [12] Whole ``signoff run`` of the release run (record ``release_1.rst``). The overflow column of
   ``llr_slice_grt_7``, the preview of section 3 of that record, gives global routing's overflow, which stopped it.
.. [13] Whole ``signoff run --record`` of release run 2 (record ``release_2.rst``), the second on the same layout;
   cells and area are sign-off's placed cells.
.. [14] Whole ``signoff run --record`` of release run 2 (record ``release_2.rst``), on the layout of the first ECO
   round. With the second ECO round, on a copy, sign-off's slack group read +12.5 ps setup and +18.9 ps hold.
.. [15] Whole ``signoff run --record`` of release run 3 (record ``release_3.rst``), SIGNOFF PASS, then
   ``signoff run --release`` PASS on the same layout; cells and area are sign-off's placed cells.
.. [16] Whole ``signoff run --record`` of release run 3 (record ``release_3.rst``), SIGNOFF PASS, on the layout of
   the two-round ECO, then ``signoff run --release`` PASS on the same layout; cells and area are sign-off's placed
   cells.
.. [17] Whole ``signoff run --record`` of release run 4 (record ``release_4.rst``), one uninterrupted ``make
   signoff``, SIGNOFF PASS, then ``signoff run --release`` PASS; the layout equals release run 3's.
.. [18] Whole ``signoff run --record`` of release run 4 (record ``release_4.rst``), SIGNOFF PASS, on the layout of
   the ECO's second attempt within that make; cells and area are sign-off's placed cells.
.. [19] Whole ``signoff run --record`` of release run 5 (record ``release_5.rst``), one uninterrupted ``make
   signoff`` whose every step passed, SIGNOFF PASS, then ``signoff run --release`` PASS; the layout equals release
   run 3's.
.. [20] Whole ``signoff run --record`` of release run 5 (record ``release_5.rst``), SIGNOFF PASS, then ``signoff run
   --release`` PASS; the layout equals release run 4's; cells and area are sign-off's placed cells. Release 1.3.
.. [21] Trial ``fix4`` of record ``llr_slice_cts_5.rst``, from the placement of the build of commit ``b1fdb66`` at 4 threads: setup
   at SS and hold at FF on global-route parasitics, one corner a session; cells and area after global routing,
   without taps and fill.
.. [22] Whole ``signoff run --record`` of release run 6 (record ``release_6.rst``), SIGNOFF PASS, beside the slice's
   flow; cells and area are sign-off's placed cells. A scratch run of the clock budget script on this layout fails
   the partition's share of the core skew (63.2 ps at SS against 40 ps).
.. [23] Release run 6's slice (record ``release_6.rst``): slack at SS on the routed base ahead of the ECO, from the ECO's own timing; the ECO, the slice's sign-off and the project checks had not ended when the record was written.
.. [24] Whole ``signoff run --record`` of release run 7 (record ``release_7.rst``), SIGNOFF PASS with the locked
   limits compared, then ``signoff run --release`` PASS; cells and area are sign-off's placed cells.
.. [25] Whole ``signoff run --record`` of release run 7's slice (record ``release_7.rst``), SIGNOFF PASS with the
   locked limits compared, in the session after the one that routed it, then ``signoff run --release`` PASS; cells
   and area are sign-off's placed cells. Release 1.4.
.. [26] Whole ``signoff run --record`` of release run 8 (record ``release_8.rst``), SIGNOFF PASS with the locked
   limits compared, the second of two on the same layout, with the bench run ``nak_cut_answer``; its layout was built
   at ``4328e4f``, whose flow inputs are those of ``d60914f``; cells and area are sign-off's placed cells.
.. [27] Whole ``signoff run --record`` of release run 8's slice (record ``release_8.rst``), SIGNOFF PASS with the
   locked limits compared, its layout built on the views with the kit's input transition limit; cells and area are
   sign-off's placed cells. Release 1.5.

The partition's detailed routing did not converge in runs 1 to 4. Run ``llr_port_route_1`` stopped after passes 0 to
2 with 9,512 markers and went through a whole sign-off run. Runs 2 and 3 took a smaller clock tree, an even
placement and straps at twice the pitch, which left 7,357 markers, three quarters of them in two patches
(``llr_port_route_2.rst``). The slice of run ``llr_slice_route_2`` was built on run 3's views and routed clean.
Run 4 rebuilt the partition from the fixed RTL with a 20 ps input minimum, which halved the hold buffers and
cleared the north-west corner, and left 6,977 markers, most of them in the window's clock-gate cluster.
Slice run ``llr_slice_route_4`` put an M7 pair on every bank channel and rebuilt the slice's clock tree, which
cleared the static drop and most of the clock slew (``llr_slice_route_4.rst``).
At window depth 32, the partition's clock gates were copied beside their registers, which took the core skew
after global routing from 56.8 to 27.7 ps and removed every ``BUFx24`` (``llr_port_cts_4.rst``). Its detailed
routing needs more than 12 GB from pass 1 on and was not finished in that trial. Run ``llr_port_route_5`` took the
gate copies through the whole flow from the RTL at window depth 32, and detailed routing converged to no marker in
seven passes; LVS, DRC, routing, clocks and slack pass at sign-off (``llr_port_route_5.rst``). Slice trial
``llr_slice_grt_5`` on its views needed 631 hold buffers through global routing against 3,025 in run 4
(``llr_slice_grt_5.rst``).

Trial ``llr_slice_cts_5`` took the slice's store branches away from the tree builder, which had put two
``BUFx8`` levels ahead of their clock gates and left the capture leaves past their targets, and pads each branch
as a whole before its leaves. On the same placement the core skew across the hierarchy at global routing fell from
91.3 to 50.8 ps at SS and from 57.7 to 45.6 ps at FF, for 114 more hold buffers and 691 more clock pads
(``llr_slice_cts_5.rst``).

A run's record, where one was written, is the file of the run's name in this folder. The first runs of each
level have none.

The hand-off views written from runs ``llr_port_route_4`` and ``llr_slice_route_4``, and their first trial as chip
integration would read them, are recorded in ``handoff_1.rst``, and the views' later changes in records ``handoff_2``
and ``handoff_3``. The trials of release 1.0's and release 1.2's views are records ``handoff_4`` and ``handoff_5``,
the second with the rewrite of the views' clock-to-output tables. Release 1.3's and release 1.4's views and their
trials are in records ``release_5`` and ``release_7``. Record ``handoff_6`` gives the check tables over
the port slews, tried on release run 4's views. Record ``boundary_1`` compares the partition's views of commit
``b1fdb66`` with flat timing at every partition pin of the build of that commit, and record ``boundary_2`` those of
release 1.4 on release run 7's layouts. They are not a flow run, so the
table has no row for them.

Record ``llr_slice_cells_1`` counts the slice's own cells by role at each stage of a build of commit ``b1fdb66``
and has no row either.

The slice ECO's router stop of release runs 3 to 5 (DRT-1231 on a scan-enable pin) is traced in record
``llr_slice_eco_2``, with its fix tried on the routed partition and slice of the build of commit ``b1fdb66``.
Those trials rerouted routed bases only, so the table has no row for them either.
