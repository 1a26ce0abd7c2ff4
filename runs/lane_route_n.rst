lane-route-n: the lane's second ECO round with padded new cells, and its sign-off
=================================================================================

The main build of this session, on the build folder of pass k: the lane's tree, global route,
detailed route and first ECO round are those of run lane-route-m (round 1 with the flow of
commit 3dcd816, extracted -20.2 ps setup and -0.2 ps hold at SS). Round 2 ran with commit
1453f58 from a worktree of that commit, ``make -o build/dmt_lane/5_3_eco.odb -o
build/dmt_lane/5_3_eco.spef``, because the ECO script changed after round 1 had run; round 1's
database and SPEF were kept, not rebuilt. A plain ``make`` on this build folder would therefore
redo round 1 and everything after it (see "What was not done").

The cause of the markers
------------------------

Round 2 keeps every wire except those of the nets on new or resized cells. In its three runs in
the last session the router left 17 to 18 M2 shorts, most between a new ``eco_hold_*`` cell's
net and a net of a cell beside it, and in those runs and in a diagnostic run of this session
(the same input, stopped by its own script after the stop below) it stopped once on a pin with
no access point (``u_bin_unit/u_tx_buffer/g_word[33].data_q[0]`` D). The router's log shows why
rerouting did not help: from its third iteration on, every iteration took under a second and left the same 18
markers, so its search and repair found nothing that it could move there. Rerouting the marked
nets and the nets of every cell within 3 or 8 um had left them too.

Two faults were found in the round's placement step, and commit 1453f58 fixes both:

- New and resized cells were legalised into any free sites, abutting kept cells. A new cell
  against a kept one puts its pins next to the kept cell's, where the kept wires end on access
  points that were chosen without it. Each new or resized cell now keeps one free site on each
  side while it is legalised (``dpl::set_padding_inst``, reset afterwards), so none abuts a kept
  cell. That this is the mechanism is supposed, not shown: the geometry of the old markers was
  not read out, since the diagnostic run stopped before it reached them.
- The failing endpoints were sorted by the timer's pin handles, which are addresses, so the
  order, names and places of the delay cells changed between runs of the same input (the
  diagnostic run put ``eco_hold_359`` 17 um from where the last session's run had it). They are
  now sorted by name.

Round 2 with commit 1453f58
---------------------------

The repairs came out as in the runs before: 115, 14 and 1 delay cells for hold under 10 ps, 164
new or resized cells and 320 nets on them. Legalisation moved the 164 cells by 178.9 um in all
(5.4 um at most) with padding, against 144.0 um (4.2 um at most) without it in the diagnostic
run.

=========  ===============================  ==========================  ==========================
corner     before (setup, hold)             repaired, by estimate       flow extraction at 6_final
=========  ===============================  ==========================  ==========================
SS         -20.2 ps (7), -0.2 ps (1)        +20.7 ps, +10.2 ps          +1.9 ps, +8.4 ps
TT         +103.9 ps, +3.8 ps               +111.5 ps, +14.8 ps
FF         +154.5 ps, +0.9 ps               +157.2 ps, +10.0 ps         hold +8.2 ps
=========  ===============================  ==========================  ==========================

The router, with the kept wires: 811, 30, 21, 1, 1 and 0 violations in six iterations, 9 min 17 s
on 8 threads (22.4 GB at its peak), no access-point stop and no marker round. The whole round took
18 minutes. The worst setup path after it runs from ``u_butterfly/split_training`` through
the training fan-out tree into the tap macro's ``wdata_in[28]`` behind two delay cells, at +1.9 ps.
125,063 cells, 58.1% utilization, register clock arrivals spread over 111.2 ps at SS.

Sign-off: run signoff-lane-n
----------------------------

``signoff run -j 6 --record signoff/dmt_lane.toml`` on commit 1453f58 (2,520 s): 27 checks
passed. Slack failed only because of its pending row ("nothing fails under the pending row
dmt_lane:slack: remove the row"). The row was removed in commit 9d0c353.

==================  ==========================================================
figure              signoff-lane-n
==================  ==========================================================
setup slack         +1.9 ps at SS (func), +103.3 ps at TT, +149.1 ps at FF
hold slack          +8.1 ps at SS, +13.7 ps at TT, +8.2 ps at FF (func and shift)
clock skew          111.2 ps; port skew 33.0 ps against 50
clock slew          26.8 ps
power               112.1 mW (macros 69.0 mW)
static IR drop      0.64% (4.48 mV)
drc, lvs            pass (drc on 74 of 368 windows, the command's draw)
==================  ==========================================================

Not applicable in that run: frozen, antenna (the kit has no rules), rebuilt (no view was listed
then), levels, faults and record (figures written, not compared). Commit 9d0c353 commits the
lane's views under views/ and lists them under ``[[rebuilt]]``, and the release run of the lane
(signoff-lane-o, ``--release``) was started on it.

The layout picture runs/dmt_lane_route.png is this build's 6_final.odb.

What was not done
-----------------

- This is not the clean build that issue 12 asks for. Round 1 ran with the ECO script of commit
  3dcd816 and was kept by ``make -o``. With the script of commit 1453f58, ``make`` on this build
  folder redoes round 1 (now in name order and with padding) and everything after it. That run
  was not made, and its round 1 may come out differently.
- The padding was not tried on round 1, which reroutes every signal net and had no markers in
  either run.
- The shorts' geometry in the runs without padding was not read out, so the access-point
  mechanism above is an inference from the router's behaviour, not an observation.
