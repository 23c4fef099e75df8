Design review
=============

The plan was reviewed before design work by three independent reads that had only the
requirements and the plan. Each looked for one kind of failure: ordinary operation, limits and
mode changes, and budgets. Every finding was worked as a concrete case, and the plan was fixed
before the RTL was written. The table keeps the result. The last column names the testbench run
(``+test=`` of the top-level bench) or flow run that covers the finding.

Rows 27 to 33 come from one more independent read, with the requirements and the changed plan
only, after the units were re-pipelined for their logic depth (``runs/r31`` to ``r33``) and every
unit took a local copy of the core reset. Findings 27 to 29 describe schedules that the RTL does
not have: the bench and the unit runs named there are bit-exact with a different channel for
every RE, back to back. The plan's text is to be restated cycle by cycle in those places.

Row 34 comes from a further independent read of the same kind, of a plan whose port paths and
issue unit were re-timed for placement (``runs/r34``). Those changes were not merged, and the
read found them sound apart from two gaps in their text. Its one finding that applies here
concerns an older sentence on the lanes.

Rows 35 to 37 come from an independent read of the requirements and the plan with the LLR FIFO's
output register behind four clock gates (``runs/r35``). It worked backpressure, pushes into a
stalled output, a pop and push in one cycle, each reset in mid-handshake, scan shift and capture,
and gate enable and hold timing through the plan, and found no fault in the function.

Rows 38 to 45 come from an independent read of the requirements and the plan after the core
settings unit kept its request synchronizer and acknowledge out of the core reset and took a drop
flag. It worked a commit waiting for its bank, one answered just before the reset with the reset
before, during and after the register side's capture, commits and status requests raised during
and just after the reset, overlapping resets, power-up and scan, and found the handshake sound.
Its findings concern the software recovery and rules that the text left open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A pass-0 symbol-0 RE of window B issues before its subcarrier's three channel beats are
       written, so its Gram matrix is built from a stale bank and reused for the whole window.
       Window N+2's beats can also overwrite bank 0 while window N still runs there.
     - high
     - Each bank has a complete-subcarrier count and an in-use flag. Beats arrive in ascending
       subcarrier order, the channel port takes a bank only while it is incomplete and not yet
       retired, a sample is held until its subcarrier is complete, and a bank is freed when its
       window retires. Out-of-order pass-0 REs are counted.
     - ``review`` (estimates after the first samples, the next bank offered early, mistagged beats, out-of-order pass-0 REs), ``gaps`` (three windows through both banks)
   * - 2
     - Window A ran passes 0 and 1, so every prior entry holds pass 1. Window B's pass-1 sample
       for RE r arrives before its prior and picks up A's priors uncounted. Power-up contents
       match one time in 16, and a sample with its prior in the same cycle lost the prior
       depending on the slot phase.
     - high
     - Pass 0 writes each RE's entry with pass 0 in its read slot. A prior accepted no later than
       its sample is forwarded from the write buffer. A stale entry is detected without priors
       and counted.
     - ``passes`` (priors ahead of, with and after their samples, a doubled prior, a second window with equal pass counts)
   * - 3
     - ``core_rst_n`` falls mid-cycle, ``smp_ready`` is still 1 at the next edge, and the beat is
       taken while the input register clears. Gated units see no clock during reset, so their
       valids keep power-up values.
     - high
     - Two-flop synchronous reset synchronizers of scan flops. The synchronized reset is ANDed
       into every ready and ``llr_valid``. Each unit clears its control state from a local copy
       one cycle later, and the clock gates stay open while the copies are high.
     - ``core_reset``, ``cfg_reset`` (each reset alone in mid-traffic and mid-handshake, an access in the first cycle after), and the four-state run of the RTL in Icarus (no control output unknown after reset, ``runs/r18``)
   * - 4
     - A hard-layer column of H is zero and the noise variance register is 0, so a pivot of 0
       reaches the reciprocal and the output is undefined in the model and the RTL.
     - medium
     - Each pivot is clamped to 16 before the reciprocal, the reciprocal table cannot overflow and
       a noise variance of 0 is taken as 1, in the model and the RTL alike.
     - ``review`` (a zero hard-layer column with noise variance 0), unit test of the inversion (clamped pivots in about 1,100 of 3,000 vectors)
   * - 5
     - With a 16-cycle slot, waiting for the slot after acceptance and a Gram unit that shares
       its multipliers over 16 cycles gave 75 to 83 cycles of latency at ``L = 1``.
     - medium
     - ``smp_ready`` rises only in the cycle before an issue slot, so no accepted sample waits.
       The RTL starts the inversion after the Gram unit for every RE, so ``L = 1`` stays at 74
       cycles and is not supported; ``L`` = 2 and 4 meet the limit.
     - ``workload`` measures 58 cycles at ``L = 2``; a bench build at ``L = 4`` measured 50 and at ``L = 1`` 74
   * - 6
     - Window B's settings replace A's while A's last RE passes are still in the pipeline, so
       their LLR scale and layer order are B's.
     - medium
     - Each RE pass carries a settings select, and the core holds two settings sets until the old
       window retires.
     - ``settings`` (five back-to-back windows with enumerated layers 0 to 3 and LLR scales from 1 to 65535)
   * - 7
     - 288 Gram bits do not fit one 256-bit word, so one read slot per macro loses an entry (for
       example ``G23``).
     - high
     - Two Gram reads per RE pass, or two writes on a pass-0 symbol-0 RE. The slot schedule is
       tabulated for every ``L``.
     - ``settings`` and ``review`` compare every LLR bit-exactly with every layer enumerated, so every Gram entry is used

The cell area estimate of the plan was also raised from 6,000 to 7,000 um2, since some 10,000
scan flops take 3,600 um2. The outline is computed from the first synthesis.

Changed plan
------------

After the first synthesis the changed plan (the specification and the port note, with the
inversion started after the Gram unit, the hard-layer LLRs scaled by ``G_kk``, the Gram write
window and about 210,000 cells) was reviewed again by a reader who had only the requirements and
those two documents. The findings below are numbered on from the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8
     - ``L = 1`` is the one setting that shrinks the Gram, inversion and lane logic, but it is
       dropped: 1 + 3 + 17 + 24 + 20 + 2 + 6 + 1 = 74 cycles against the limit of 64. Starting
       the inversion after the matched filter alone still leaves 74 on REs that compute their
       Gram.
     - high
     - Open. The fix is to start the pivot chain from the Gram words (memory words from cycle 4,
       or the Gram unit's entries in pivot order), with only the solves waiting for ``z``. Until
       then ``L = 2`` is the build.
     - ``workload`` measures 58 cycles at ``L = 2``. ``L = 1`` is not built.
   * - 9
     - ``LLR_SCALE`` has 16 bits, so ``2^24 / N`` fits only for ``N`` of 256 Gram units or more
       (about 9 dB). At 20 dB, with 12-bit samples backed off 12 dB, ``N`` is about 20 and the
       needed scale is 818,000. Every LLR comes out 12.5 times too small, and a 5-nat bit reads 0.
     - high
     - Fixed. The scale now divides by ``2^16`` in place of ``2^24``, in the model, the LLR
       generator, the specification, the port note and the vectors, so ``2^16 / N`` fits the
       register for ``N`` of 2 Gram units or more. The bench runs whose scale was set for
       ``2^24`` now saturate most LLRs.
     - ``review`` (a window at ``N = 20`` with scale 3,277 and strong to weak layers, where about
       a third of the LLRs saturate and a third lie between 1 and 8 in magnitude), unit test of
       the LLR generator
   * - 10
     - Scaling the hard-layer LLRs by ``G_kk`` is right only for orthogonal columns. With
       ``G11 = G22 = 200``, ``G12 = 190`` and ``N = 20`` in pass 0, the post-MMSE scale is 21.3
       and the plan's is 200, so the LLRs are about nine times too large and saturate on wrong
       bits. The bench cannot see it, since the model has the same formula.
     - medium
     - Open. The fix is to scale by ``mu_k / [A^-1]_kk``, which is ``rho_k mu_k / q_k``, from
       terms the inversion already forms.
     - none yet
   * - 11
     - A Gram entry computed by a pass-0 symbol-0 RE lands two slots later, so an RE of the same
       subcarrier issued in the next slot reads the old entry, or an unwritten one after power-up.
       The port note did not say so.
     - low
     - The port note now states the window and that an unwritten entry is undefined.
     - ``review`` issues an RE in the slot right after the RE that computes its subcarrier's
       Gram, and a later pass reads the new entry
   * - 12
     - A one-RE window B between two windows on bank 0 could let window C issue on bank 0 while
       window A's channel is still stored, and three settings sets would be needed.
     - low
     - The RTL admits a new window only on a bank that is not in use, and clears the bank's
       count when its window retires. The port note now states the rule.
     - ``banks`` (a one-RE window on bank 1 between two windows on bank 0, each with its own
       settings and channel)
   * - 13
     - The port note gave the stale-prior variance as 1 and the specification as 10, so a bench
       written from the port note fails every stale case.
     - low
     - The port note now gives variance 10 on the integer symbol grid.
     - ``passes`` (late priors)

Control cases
-------------

A further reading of the plan, against the port note and the specification of that time, worked
five cases through the control units. Each case got a bench run first, run on the design as it
stood. The three below held and were fixed in the RTL, the port note and the model together.

Two cases did not hold. The channel write path already closed a bank at its 128th complete
subcarrier, whether or not a sample had issued, and kept loading a bank while its window ran
(``banks`` loads both banks 300 cycles ahead of the first sample and offers the next load for
bank 0 meanwhile). The transfer register of the commit handshake already had no reset, so a
register reset cannot change the settings while the core still sees the request (``commits``
lands a three-cycle register reset after the core has taken a commit that waited for its bank,
but before the core sees the request fall).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The commit for window N+1 reaches the core one cycle after N+1's first sample, so N+1 runs
       on N's settings and N+2 on those meant for N+1, uncounted. Two commits before N+1's first
       sample left it open whether the second waits or replaces.
     - high
     - Bit 1 of ``COMMIT`` names the bank. The core keeps one set per bank with a full flag,
       holds a window's first sample until its set is full and empties the set at retirement.
       A commit for a bank whose window runs waits until it retires, and one for a bank whose
       window has not started replaces the set.
     - ``commits`` (window 1's commit written after window 0's last sample, the commits of
       windows 2 and 3 back to back before window 2's first sample)
   * - 15
     - Window A's prior for RE 0 arrives after window B's pass-0 RE 0 cleared the entry. B's
       pass-1 RE 0 comes before B's prior, finds pass 1 and uses A's priors, uncounted.
     - high
     - ``pri_tag[15]`` carries the bank, stored in bit 68 of the prior word and in the write
       buffer. A prior is used only when both pass and bank match.
     - ``banks`` (window 0's late prior for RE 0 between window 1's passes 0 and 1)
   * - 16
     - A core reset alone after a completed commit cleared the core's settings while the
       register file still showed them, and the next window ran on the reset values with
       correctly tagged LLRs.
     - high
     - Both sets are empty after a core reset, so the first window waits at the port until
       software commits again. The register file does not resend by itself, because a resent
       set and the software's own commit would be taken by two windows.
     - ``commits`` (a three-cycle core reset after a completed commit, samples offered at once)

Second review of the changed plan
---------------------------------

A reader with only the requirements and the changed plan went through the per-bank commits, the
prior bank bit and the empty sets after a core reset. Each finding got a bench run on the design
as it stood before any change. Findings 17, 19 and 21 failed there, finding 18 locked the port
when software followed the old port note, and findings 20 and 22 needed only text. The same reading
also covered latency, arithmetic and the floorplan (findings 23 to 26). Those are open or did not
hold, and no bench run covers them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - Commits for windows 0, 1 and 2 before window 0's first sample. The commit for window 2
       replaced window 0's full set, so window 0 ran on window 2's settings and the port locked
       when window 3 was committed.
     - high
     - A full set is never replaced. A commit for a bank whose set is full or whose window runs
       waits for the retirement. Every snapshot returns the two full flags, a set count and a
       core reset flag, readable as ``CORE_STATUS``, and a commit with bit 0 clear asks for them
       alone.
     - ``status`` (three commits ahead of window 0, window 3's commit waiting for window 1)
   * - 18
     - After a register reset cut a commit that the core had taken, sending it again as the port
       note asked waited for a window that retires only after the next commit, so ``COMMIT``
       stayed 1.
     - high
     - Software sends a status request after the reset and sends the commit again only if the
       set count shows the core did not take it. The port note states the rule.
     - ``resend`` (one cut commit taken, one not), ``commits``, ``cfg_reset``
   * - 19
     - A core reset alone emptied the sets without a trace on the register side, and an
       acknowledge cut by the reset could go unseen.
     - medium
     - A core reset flag stays set until a handshake with bit 2 of ``COMMIT`` clears it. The
       handshake was already four-phase, so the core answers again a request whose acknowledge
       the reset cut.
     - ``status`` (flag after power-up and after a three-cycle core reset, then cleared),
       ``core_reset``
   * - 20
     - The order of a retirement's flag clear against a waiting commit's write, and the restart
       of the expected pass-0 index with a new window, were not stated.
     - low
     - The RTL already wrote a waiting set in the cycle after the clear and restarted the index
       at 0. The port note and the specification now say so.
     - ``status`` (window 0 ends pass 0 at RE 99, ``ORDER_ERRORS`` stays 0, two waiting commits
       written at retirement)
   * - 21
     - A window with only symbol-0 REs in pass 0 and pass 1 in descending order read the previous
       window's Gram for its first REs, uncounted.
     - medium
     - The issue unit keeps the subcarriers of the Gram writes still in flight and holds a
       sample of either at the port for up to two slots.
     - ``gram_wait`` (two windows, 128 and 40 REs), ``review``
   * - 22
     - The ``COMMIT`` row listed bit 0 only, the ready rule ignored the reset gate, retirement
       had two definitions, and the table indices were not excepted from rounding.
     - low
     - The port note and the specification now give the bits, the reset gate, one retirement
       rule of 64 cycles and the cut table indices.
     - none (text)
   * - 23
     - ``L = 1`` takes 77 cycles against the limit of 64, while ``CAPABILITY`` can report 1 and the
       port note promises 64 cycles at every ``L``.
     - high
     - Open. Starting the pivot chain from the Gram words (finding 8) is still the fix. ``L = 1``
       is not a supported build until then.
     - none: ``L = 1`` is not built
   * - 24
     - The 16-bit ``LLR_SCALE`` divided by ``2^16`` keeps ten significant bits only up to a noise
       variance of 64 at an LLR unit of 1. At ``N`` of 40,000 the scale of 1.64 is set as 2, 22%
       off in every LLR.
     - medium
     - Open. A scale exponent register would keep the precision at low SNR; the port note does not
       yet state the decoder's LLR unit.
     - none yet
   * - 25
     - ``G_00`` of 131,071 with a noise variance of 65,535 and confident priors (variance 16) gives a
       first pivot of 393,211, which the 18-bit clamp cuts to 262,143, so the layer's gain is about
       30% off.
     - low
     - Open. Wider pivots or a clamp on ``rho`` at ``2^17`` would remove it. The case needs a noise
       register near full scale with a near-full-scale channel.
     - none yet
   * - 26
     - The plan put the matched filter between the sample pins and the channel macros, so macros
       with pins facing east would send every read bit back across them.
     - medium
     - Did not hold for this floorplan. The channel macros stand at the west end of the south edge
       and the matched filter is placed east and north of them, where their pins face. The
       floorplan table now says so.
     - the floorplan check (``macro_orientation``)
   * - 27
     - At ``L = 2`` with REs back to back, the lanes' Gram and matched-filter terms loaded as
       candidate 0 leaves the first stage would be overwritten by the next RE's terms before the
       last candidate reaches the third stage.
     - high as written
     - None in the RTL, which loads the hold registers one cycle after the capture
       (``hold_load_q``) and passes the cases below. Open: the plan's sentence is to be restated
       in cycles.
     - ``workload`` and ``gaps`` (bit-exact, REs back to back), the lane unit runs at ``L`` = 1,
       2 and 4
   * - 28
     - At ``L = 4`` the inversion adds the second and third pivots' prior variances at offsets 5
       and 7, in the next RE's slot, and the plan does not say which registers hold them then.
     - medium as written
     - None in the RTL, which takes them from the prior hold chain (``runs/r32``). Open: the plan
       is to name the registers.
     - inversion unit runs at ``L`` = 1, 2 and 4 (random priors for every RE)
   * - 29
     - The LLR generator's queue of two terms (three at ``L = 4``) would give a later RE's
       thresholds and factors to the last hard layers of an RE.
     - medium as written
     - None in the RTL at ``L = 2``, whose bench is bit-exact. Open: the plan is to state when
       each queue entry leaves and what the per-layer stages register.
     - ``workload``, ``review`` at ``L = 2``; the LLR unit runs at ``L`` = 2 and 4
   * - 30
     - ``L = 1`` now takes 78 cycles, one more than before, against the limit of 64.
     - medium
     - Open, as finding 23. ``L = 2`` has two cycles of margin.
     - none: ``L = 1`` is not built
   * - 31
     - The slicer text compared the low 12 bits of ``t`` with the threshold for either sign,
       which gives -3 for ``t`` of -1 at a threshold of 2048.
     - low
     - The text now says that a negative ``t`` compares the inverse of its low bits, as the RTL
       does.
     - lane unit runs, bench
   * - 32
     - The LLR product unit's rounding constant and carry width are not stated, and one carry bit
       cannot round half up.
     - low
     - Open: the plan is to state that the rounding constant enters the tree as a row.
     - LLR unit runs, ``review`` (products at the half step of their rounding)
   * - 33
     - The Ports section still describes every ready as gated only by the synchronized reset, and
       the plan's reset text says that everything done in the first reset cycles is cleared,
       while the prior buffer drains into memory then and the channel path writes a beat that
       was not transferred (harmless, since the bank is loaded again).
     - low
     - Open: the Ports section and the reset text are to be aligned with the Resets section.
     - ``core_reset`` (a ready in the first cycle after the reset fails the bench)
   * - 34
     - The lanes' stage-3 Gram and matched-filter terms, loaded "as candidate 0 leaves the first
       stage", would hold the next RE's terms while the last candidates of the current RE are
       still in stage 3 when REs come back to back.
     - high as written
     - The RTL loads them one cycle later, at the end of candidate 0's second stage, and holds
       them until the last candidate has passed stage 3. The plan's sentence is restated so.
     - Lane unit runs at ``L`` = 1, 2 and 4 (600 REs back to back each, bit-exact);
       ``workload``
   * - 35
     - The timing reason for the output gates was taken from the plan's input budgets, which
       leave ``llr_ready`` 583 ps, more than the sample and channel inputs have. The gain is the
       select net and mux less the gate's delay and setup, and ``llr_ready`` still steps the read
       pointer copies and the count.
     - low
     - Measured instead: in the placement of the same netlist without the gates, ``llr_ready``
       into the output register was the block's worst path at -50.4 ps, through two select nets
       of 28 loads spanning 116 um; with the gates its worst endpoint (a valid copy) has
       +96.3 ps. The plan now says that the pop still steps the read pointer copies and the
       count.
     - ``runs/r35`` (``build/abc1``, ``build/abc2``)
   * - 36
     - The plan no longer said where the output valid and nonempty copies sit. A copy behind its
       own group's gate would offer a word twice, drop a group's bits, or keep a stale word
       through a reset.
     - low
     - The plan now states that the valid bit, its copies and the nonempty copies stay on the
       ungated clock, as in the RTL.
     - ``gaps`` (random valid gaps and LLR backpressure), ``core_reset``, ``workload``
   * - 37
     - The gate enable's term "the store holds a word or a word is pushed" only saves power. A
       mutant that sets it changes no port, since the output is masked while not valid, so it
       would survive every bench run.
     - low
     - Kept for the saving. If the mutant draw takes it, it is listed as a survivor with this
       reason.
     - none at the ports
   * - 38
     - A commit that software sends after a core reset it has not yet seen is applied to its
       bank, and the first window on that bank after the reset runs on it, whichever window
       software meant it for. A full set is never replaced.
     - high as written
     - The port note now says that such a commit is for the first window on its bank after the
       reset, and that software which issues a core reset sends a status request with bit 2
       after it. A software stack that cannot learn of the reset before its next commit must
       send that commit for the front end's first window after the reset. The RTL is unchanged.
     - ``core_reset``, ``reset_waiting``
   * - 39
     - With a register reset and a core reset overlapping, the register reset rule (resend a
       cut commit unless the count moved) and the core reset rule (commit every empty bank)
       both act on one snapshot, so bank 0 is committed twice and the port locks. A count of 0
       after 255 also aliases.
     - medium
     - The port note now says that a snapshot showing bit 2 is read by the core reset rules
       alone, with no count compared and no cut commit resent.
     - none: no bench case overlaps the two resets
   * - 40
     - The plan gave the counter snapshot no reset rule, and a snapshot cleared by the core
       reset would change under the register side's capture while the acknowledge is high.
     - medium
     - The snapshot has no reset in the RTL and loads only when the core answers. The plan
       now lists it with the settings sets and the transfer register.
     - ``reset_sweep``
   * - 41
     - A commit answered in the first cycle of the synchronized reset, before the unit's copy
       rises, is applied and its snapshot shows the set full and bit 2 as before the reset.
       The text covered only an answer after the reset and one the register side had already
       seen, and said that the handshake ends after the reset although the acknowledge falls
       during a long reset.
     - low
     - The port note now says that a commit answered up to the first cycle of the
       synchronized reset was applied, that bit 2 shows in the next handshake, and that the
       acknowledge falls once the request is low, during a reset too.
     - ``reset_sweep``
   * - 42
     - The priority between the drop flag's set and its clear was not stated, and neither was
       the outcome of a request that reaches the core at the end of the reset.
     - low
     - The reset copy wins in the RTL. The plan now says so, and the port note says that a
       request raised within about three cycles of the reset's end can fall on either side,
       with the snapshot showing which.
     - ``reset_sweep``
   * - 43
     - The recovery had no stated start. With no handshake in flight nothing prompts software
       after a core reset, and a recovery that never sends bit 2 cannot see a second reset.
     - low
     - The port note now says that software which issues a core reset sends a status request
       with bit 2 after it.
     - ``status``, ``reset_waiting``
   * - 44
     - After scan test the request, acknowledge, drop flag and transfer register hold shifted
       values, and a core released before the register file could take a random commit.
     - low
     - The port note now says that both resets are applied after scan test as at power-up.
     - none: the scan shift run does not go on to a commit
   * - 45
     - The handshake's reset rules assume that ``core_clk`` runs during a reset, which the
       plan did not say.
     - low
     - The port note now says that both clocks run while their resets are asserted.
     - every bench case (the clocks never stop)
