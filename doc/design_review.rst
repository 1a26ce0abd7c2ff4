Design review
=============

The plan was reviewed before any design work by readers who had only the requirements and the
plan, and who worked concrete cases through it. A second reading of the plan added six more
cases. Each case that held against the plan is listed here with its fix and the test or run that
covers it. The result column gives the state of that test or run on the current design, with the
run that produced it. Run bench-c is ``tb/run.sh`` of both levels with the runs of their
design files, on the RTL of commit bc8b069 and the benches of commit c1e8b00.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and result
   * - 1
     - With two twiddle multipliers the passes of the worst tone map (120 + 120 + 12) take
       1,630 to 1,700 cycles, against a symbol period of 1,600.
     - High
     - Three multipliers are planned, and the pass schedule is derived cycle by cycle in the
       specification for the worst tone maps.
     - Sustained workload with 240 + 12, 120 + 120 + 12 and 21 x 12 (bench run ``workload``,
       figures ``symbol_cycles`` and ``busy_cycles``). Result: passes at both levels. ``symbol_cycles`` is 1,600, and ``busy_cycles`` is 1,558 on the lane and 1,564 at the top (run bench-c). The top's run plays one case, with 8 receive offsets of 120 + 120 + 12.

   * - 2
     - The Hermitian split needs ``W * (X[k] - X*[256-k])``, but a loop that multiplies before
       it adds spends two multiplies on each pair.
     - High
     - A pre-add stage sits ahead of the multipliers and is bypassed by the butterflies. The
       loop takes 13 of its 14 cycles.
     - Split and packed transform against the model for random and full-scale inputs
       (transform tests and the ``tonemaps`` run). Result: the transform tests pass for both splits, ``tonemaps`` passes on the lane, and ``loop`` measures the butterfly loop through BUSY at 11 cycles against the limit of 14 on the lane (run bench-c). The top no longer runs ``tonemaps`` or ``loop``.

   * - 3
     - With all lanes aligned, eight map passes want 512 host words in about 255 cycles through
       one host stream, so the lanes served last underflow.
     - High
     - Each lane keeps a one-symbol transmit buffer that the host fills during the previous
       period. A late symbol is sent as zeros with a sticky flag.
     - Eight lanes aligned at 8-bit loading with shuffled host order (``workload``), and the
       late-host run (``late_host``). Result: ``late_host`` passes on the lane and ``workload`` at both levels (run bench-c).

   * - 4
     - A host that holds ``m_axis_tready`` low for 500 cycles stalls a demap pass, so the
       transmit side of that lane underflows.
     - High
     - Demapped words are kept in the lane and drained from there. An undrained symbol is
       dropped with a sticky flag when its space is needed again.
     - A 500-cycle stall with no underflow, and a long stall that drops exactly one symbol
       (``rx_stall``). Result: passes at both levels (run bench-c). At the top the case ``rx_stall_top`` expects the four words that the top's receive slices already hold ahead of the zero word.

   * - 5
     - When all eight lanes train together, the shared solver holds lane 7 for about 1,785
       cycles, and taps written during an equalize pass mix two sets in one symbol.
     - High
     - Estimates go into each lane's own tap memory. The solver reads them back one lane at a
       time and writes taps only outside that lane's equalize pass.
     - All eight lanes training together (``training``). Result: ``training`` passes at both levels, with the taps read back (run bench-c). At the top the case stops after the tap reads, so the receive data after training is checked on the lane only.

   * - 6
     - The reference paper's digit rotation needs the 240-point order to start with the shorter
       length's order, which 48 (4·3·4) and 60 (4·3·5) cannot both do.
     - High
     - The exponent is scaled to the family's largest length by a shift and an add, and each
       length has one fixed radix order.
     - Exhaustive twiddle test of every stage of every length against the model, and a tone map
       with 48 and 60 point subsets. Result: the exhaustive twiddle test passes for every exponent of both tables, and ``tonemaps`` with its 48 + 60 tone map passes on the lane (run bench-c).

   * - 7
     - One tone-map word a bin leaves no room for the subset table, and a loading change lands
       at an arbitrary pass.
     - High
     - Three bins to a word, an active and a shadow copy, and a commit that switches at a
       symbol boundary.
     - 21 subsets of 12 points, and a commit during traffic (``commit``). Result: ``commit`` and the 21 x 12 tone map of ``tonemaps`` pass on the lane (run bench-c).

   * - 8
     - A core reset in mid-traffic has no defined outcome for an access in flight or a packet
       that it cuts.
     - High
     - An access in flight when the core enters reset ends with ERROR, or with OKAY if the lane
       had acknowledged it before the reset reached the configuration crossing; near that point
       either answer may come. An OKAY read returns the lane's data, and a write may have landed
       with either answer. The core reset is the reset of both sides of the host streams.
     - Core reset alone in mid-traffic, fabric reset alone, and an access in the first cycle
       after each reset (``core_reset``, ``fabric_reset``). Result: the lane's ``reset`` and the top's ``core_reset`` and ``fabric_reset`` pass, including the access in the first cycle after each reset (run bench-c). The top's reset runs use one lane with a sparse map.

   * - 9
     - Registers behind a clock gate with a synchronous reset never see the reset while their
       enable is low.
     - High
     - A clock gate is held open while the reset of its registers is asserted.
     - Four-state simulation with no control output unknown after reset, and a mid-traffic
       core reset of a gated group. Result: the four-state check passes on both levels on the RTL of bc8b069, and fails on both of its fault cases (the gate override and the slice without a reset).

   * - 10
     - The schedule depends on where the link puts the receive frame against the transmit
       frame, and a bench at one offset can pass where others fail.
     - High
     - The sustained workload steps the receive offset across the whole period.
     - ``workload`` over 16 or more receive offsets. Result: passes. The lane workload steps the receive offset in 16 steps of 34 samples (run bench-c).


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and result
   * - 11
     - With three multipliers and no stalls, a receive boundary about 365 to 640 cycles before
       the transmit boundary leaves no order of the plan's passes that fits one period.
     - High
     - Gain streams through the transmit split and equalize through the receive split, map and demap overlap spread and despread by subset, the prefix is replayed from flops so the frame is free 94 cycles early, and the butterfly serves the chain whose deadline comes first.
     - Schedule cycle model over every receive offset, and ``workload``. Result: the cycle model passes every offset for the three worst tone maps (worst busy 1,596 cycles), and ``workload`` passes at both levels (run bench-c). The RTL drains a subset's stage for 16 cycles where the cycle model assumes 13, and the worst receive chain of the lane bench ends 1,633 cycles after its boundary against the limit of 1,788.

   * - 12
     - An in-place transform cannot take natural order in and give natural order out, so a
       demap that writes words back into its own frame overwrites bins it has not read yet.
     - High
     - The mapper writes each subset through the input digit reversal, the demap reads through
       the output digit reversal, and demapped words go to a separate 64-word buffer.
     - ``tonemaps`` with a 240-point subset at 8-bit loading. Result: ``tonemaps`` passes on the lane (run bench-c).

   * - 13
     - One active tone-map copy for both directions lets a commit change the configuration in
       the middle of the other direction's symbol.
     - High
     - Each direction has its own copy select and subset list, switched at its own boundary.
       The commit stays busy, and the shadow copy takes no writes, until both have switched.
     - ``commit`` with the boundaries 800 cycles apart. Result: ``commit`` passes on the lane (run bench-c). Boundaries exactly 800 cycles apart are not a separate run.

   * - 14
     - After an idle symbol, a discard "up to tlast" throws away the next complete packet, and
       the lane sends zeros for ever.
     - Medium
     - Only the rest of a packet whose first word was accepted before the missed map step is
       discarded.
     - ``late_host`` with one packet a period after an idle symbol. Result: ``late_host`` passes on the lane, including the packet that starts after the missed map step (run bench-c).

   * - 15
     - The first AHB access after a fabric reset meets a slave that is still in its delayed
       reset and is lost.
     - Medium
     - The address phase is captured outside the delayed reset, ``hreadyout`` stays low, and
       the access is completed once the slave is out of reset.
     - ``fabric_reset``, access in the first cycle after release. Result: the access in the first cycle after release completes, and ``fabric_reset`` passes (run bench-c).

   * - 16
     - A receive overflow in mid-packet drops the word with ``tlast``, so two symbols reach the
       host as one packet.
     - Medium
     - A word already offered is kept until accepted, and a mid-packet overflow is closed by
       one zero word with ``tlast``.
     - ``rx_stall`` with a stall from word 20. Result: passes at both levels (run bench-c).

Review of the revision after the first full pass
------------------------------------------------

The plan's revision after the first full pass (converter registers at the die edge, the core
clock distributed by design, the corrected size and the frozen outline) was read against the
requirements and the records of passes g to i. Neither decision conflicts with a requirement. The
four cases below held, and the revision carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and result
   * - 17
     - The top's local trees are matched to the lanes at SS only. A lane's tree shrinks from
       326 ps at SS to about 190 ps at FF while long top wire barely changes, so in pass i the
       levels drifted 18 to 37 ps apart from SS to FF, which alone spends the 30 ps window, and
       hold into the lanes failed at FF.
     - High
     - The top's register groups are built from the lane tree's buffer types, long wire stays in
       the shared trunk and column branches, and the window is budgeted as lane pin spread,
       corner drift and the top's register spread.
     - Flat timing across the levels at SS and FF, with the skew between the levels against the
       window at each corner. Result: open. At global route of pass j (run top-route-j, lane
       views of pass i) the lane pins spread 3.4 ps at SS and 2.4 ps at FF, and the lanes'
       registers stand +4.8 to +8.3 ps from the top's mean at SS and +25.3 to +27.7 ps at FF by
       the lane's views (+9 to +13 ps by the routed lane's own mean). Flat timing of pass j was
       not run. In trial top-route-l (pass k's lane, extracted by the flow) the lane pins spread
       0.7 ps at SS and 0.4 ps at FF, and the lanes' registers stand +35.2 to +35.9 ps after the
       top's at SS and +19.9 to +20.3 ps at FF: the tree stage balanced the groups on an M5 clock
       wire estimate nearly twice the extracted trunk's delay. Trial top-route-m, balanced on the
       extracted values, puts every group within 4 ps of the lanes at its tree stage; its
       extracted figures and flat timing were not reached in this pass. With the groups' nets
       at the trunk's double spacing and the balance made on SS and FF together (trials
       top-route-o and -q, the routed lane's views, flow extraction), the lane pins spread 7.2 and
       4.5 ps at SS, and the lanes' registers stand 19.9 to 27.1 ps before the top's at SS and
       11.2 to 17.5 ps after at FF: within the 30 ps window by the views, with a drift of about
       40 ps between the corners. Flat timing of these trials was not run. Flat timing of the
       main build of this pass (lane-route-n with top-route-s, own checks at SS) fails: the
       lanes' registers stand 63.8 to 68.7 ps before the top's by the mean of every register,
       against 25.9 to 30.3 ps by the flow's figures. The flow balances the top's groups on the
       lane view's ``max_clock_tree_path`` (337.7 ps at SS), which is the lanes' latest
       register, while their mean comes about 297 ps after the pin in flat timing (614.5 ps
       against the pin's 317.8 ps by the flow). Setup fails into
       lanes 0 and 4 (-48.7 ps) and 3 and 7 (-25.4 ps) on the tap bus, where the lane's timing
       model has scalar arcs: a 123.5 ps slew at ``tap_wdata`` makes the lane's first hold cell
       take 208.8 ps in flat timing, which the model's 15.6 ps setup arc cannot show. Hold
       fails by 20.7 ps on 62 top endpoints because the port budgets' reference register is
       chosen at the mean of every register, the lanes' included, which lies about 65 ps
       earlier than the top's own mean, and the top's sign-off has +40.5 ps there. The next
       build, top-route-u (runs/top_route_u.rst), carries a fix for each cause: the top
       balances its groups on the lanes' mean register insertion (286.5 ps at SS, 176.8 ps at
       FF, written beside the lane's views) with the shift that top-route-s showed, the lane's
       views take their setup arcs at a 50 ps input transition and hold the top to it by
       ``max_transition``, and flat timing reads the top's written SDC, whose reference
       register is the top's. Flat timing of that build (own checks on commit 0d94118's build)
       passes at SS and at FF: setup +1.9 ps and +156.1 ps, +14.5 ps and +382.6 ps from the top
       into the lanes; hold +25.4 ps and +8.2 ps, +67.3 ps and +18.5 ps into the lanes; the
       lanes' registers stand +4.5 to +17.3 ps after the top's at SS and +15.7 to +24.7 ps at FF,
       inside the 30 ps window. The lane pins spread 11.7 ps at SS and 8.3 ps at FF by the
       flow, past the plan's 5 ps share of the window. Result: passes on top-route-u, and on
       top-route-v (own checks of signoff-top-v2: setup +5.4 ps at SS, hold +5.3 ps at FF, the
       lanes' registers -4.0 to +7.7 ps from the top's at SS and +11.5 to +20.6 ps at FF).
   * - 18
     - The converter registers have almost no hold path: an ``adc`` input reaches its register
       about 15 ps after the pin, while capture needs its hold time, the 8 ps uncertainty, the
       cluster's offset and up to 39 ps of derate at FF.
     - High
     - The clusters are held within about 10 ps of the top's mean register arrival at SS and FF,
       and the hold delay is derived in the plan's port budgets and kept from buffer removal.
     - Top sign-off of converter port setup at SS and hold at FF, with the cluster offsets in the
       run record. Result: open. At global route of pass j (run top-route-j) ``adc`` setup is
       +59.6 ps and hold +5.0 ps at FF with one HB4xp67 a pin, ``dac`` setup +94.6 ps and hold
       +52.5 ps, and the clusters stand +0.6 and -1.9 ps from the mean at SS and -5.8 and
       -7.2 ps at FF. The top's sign-off of pass j was not finished. In run signoff-top-l2
       (trial top-route-l with pass k's routed lane views, unfinished) the worst path of each
       timing check is not a converter port; the converter ports' own slacks were not read out,
       and two converter reset registers miss the clock pin slew limit at TT (74.1 ps). In run
       signoff-top-qe (trial top-route-q through the top's post-route ECO) every adc and dac
       port meets setup and hold at SS, TT and FF (worst adc setup at TT +104.5 ps, dac output
       hold +32.6 ps at FF); before the ECO the adc inputs missed setup at SS by up to 38.7 ps
       with 51.9 ps of hold slack left at FF on the same path, because the hold cells were sized
       on the tree stage's clock estimate. The ECO's converter step made 86 hold cells shorter.
       The derates on the reference register's late and the cluster's early clock path take
       about 65 ps of the adc budget at SS, which the plan's budgets do not show. In the top's
       sign-off of the main build (run signoff-top-s, on the lane of run signoff-lane-o) setup
       and hold pass at SS, TT and FF in both modes, +6.7 ps setup at SS and +13.5 ps hold at
       FF at worst.
   * - 19
     - The lane side was not budgeted again: its SDC and sign-off configuration still gave the
       converter ports 770 ps, and its hold misses at FF come from a minimum input delay of 0
       with the first register at the pin.
     - High
     - Converter ports at the spine's 600 ps in both lane files; a minimum input delay above 0
       only where flat timing of the top shows it.
     - Lane sign-off with the new budgets. Result: open. In run signoff-lane-j the ADC hold
       misses are gone, and 34 tap bus inputs into the tap macro still miss hold by up to
       16.3 ps at FF. Flat timing of pass i shows the tap bus arriving at least 14.0 ps after a
       lane's mean register clock (run lane-inputs-i), so those inputs now have a minimum delay of
       9 ps. In run signoff-lane-k (the clean build of pass k, with the shared-path hold step at the
       tree stage) the tap bus meets hold in functional mode at every corner, and still misses it
       by up to 13.4 ps at FF in shift mode, whose constraints keep a minimum of 0. Hold misses
       remain on ``tx_data[15]`` (-8.5 ps at FF, -11.8 ps at SS). In run signoff-lane-n (pass k's
       lane through both rounds of the post-route ECO, commit 1453f58) every port meets setup
       and hold at SS, TT and FF in both modes: setup +1.9 ps and hold +8.1 ps at worst, and
       slack fails there only on its stale pending row.
   * - 20
     - Resetting only the valid registers breaks the interface's reset rules: ``dac_data`` shows
       the last sample for a cycle after reset, and an ``adc_valid`` register that leaves reset a
       cycle before the lane moves sample 0 and the receive offset by one.
     - High
     - Every new register is reset, from the same reset stage as the lanes' internal reset, and
       the specification states the first accepted sample at the die and the latency.
     - Bench run ``converter_reset``: DAC pins against the model at every edge around a core
       reset, and the first ADC sample each lane takes after release. Result: passes on the RTL
       of commit 323d24c, and fails on four broken copies (reset one stage early or late, ADC
       registers held through reset, two DAC registers). No pin shows the reset of the data
       registers alone, because the lane's own outputs are already 0 then, so that copy passes.
