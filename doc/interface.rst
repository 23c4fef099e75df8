MDET ports and registers
========================

MDET detects four spatial layers of 16-QAM on four receive antennas and returns sixteen
6-bit LLRs for every resource element (RE) pass. This note gives what is seen at the ports
and registers, fully enough to verify the block from. The arithmetic behind the LLRs is the
reference model's (see the specification, section Arithmetic).

Ports
-----

Every stream is valid/ready. A transfer happens in a cycle in which valid and ready are both
high at the rising edge of ``core_clk``. A sender holds data and tag stable while valid is
high and ready is low, and never drops valid before the transfer. Every ready comes from a
register of the block, gated by the synchronized reset of its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - core reset, active low, held for at least three cycles
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, 4 ns or slower, at any phase to ``core_clk`` at 943 ps. No other ratio
       is supported.
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - register reset, active low, held for at least three cycles
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - core_clk
     - sample handshake
   * - ``smp_data``
     - in
     - 96
     - core_clk
     - received samples of one RE
   * - ``smp_tag``
     - in
     - 16
     - core_clk
     - bank, pass and RE index of the sample
   * - ``chn_valid``, ``chn_ready``
     - in, out
     - 1, 1
     - core_clk
     - channel estimate handshake
   * - ``chn_data``
     - in
     - 128
     - core_clk
     - one third of a subcarrier's channel matrix
   * - ``chn_tag``
     - in
     - 16
     - core_clk
     - bank, beat and subcarrier of the beat
   * - ``pri_valid``, ``pri_ready``
     - in, out
     - 1, 1
     - core_clk
     - prior handshake
   * - ``pri_data``
     - in
     - 64
     - core_clk
     - sixteen 4-bit prior LLRs of one RE
   * - ``pri_tag``
     - in
     - 16
     - core_clk
     - bank, pass and RE index the priors belong to
   * - ``llr_valid``, ``llr_ready``
     - out, in
     - 1, 1
     - core_clk
     - LLR handshake
   * - ``llr_data``
     - out
     - 96
     - core_clk
     - sixteen 6-bit LLRs of one RE pass
   * - ``llr_tag``
     - out
     - 16
     - core_clk
     - the sample tag of the RE pass
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - 1, 1
     - cfg_clk
     - register access handshake
   * - ``cfg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - cfg_clk
     - byte address
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 32, 32
     - cfg_clk
     - write and read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chain ends, stitched after synthesis

Data layout
-----------

Numbers are two's complement. Antenna ``r`` (0 to 3), layer ``l`` (0 to 3) and bit ``j``
(0 to 3) are placed as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - ``smp_data``
     - ``[24r +: 12]``, ``[24r+12 +: 12]``
     - I and Q of antenna ``r``
   * - channel word (three beats)
     - ``[24(4r+l) +: 12]``, ``[24(4r+l)+12 +: 12]``
     - I and Q of channel entry ``H[r][l]``
   * - ``chn_data`` of beat ``k``
     - ``[127:0]``
     - bits ``[128k +: 128]`` of the 384-bit channel word
   * - ``pri_data``
     - ``[4(4l+j) +: 4]``
     - prior LLR of bit ``j`` of layer ``l``
   * - ``llr_data``
     - ``[6(4l+j) +: 6]``
     - LLR of bit ``j`` of layer ``l``

Channel entries are scaled so that a transmitted axis level of 1 on layer ``l`` gives
``H[r][l]`` at antenna ``r``. The bit order of a symbol is the 3GPP one for 16-QAM:
bits 0 and 2 select the I level, bits 1 and 3 the Q level, and the level is
``(1 - 2 b0) (1 + 2 b2)`` on I and ``(1 - 2 b1) (1 + 2 b3)`` on Q, so points lie at
-3, -1, 1 and 3 on each axis. An LLR is ``ln P(b = 1) / P(b = 0)`` in the same sign sense
for priors and outputs, so a positive LLR favours a 1. Prior LLRs are integers from -8 to 7
in natural-log units.

Tags
----

.. list-table::
   :header-rows: 1

   * - Tag
     - Bits
     - Field
   * - ``smp_tag``, ``llr_tag``
     - ``[10:0]``
     - RE index, ``symbol * 128 + subcarrier``, 0 to 1791
   * -
     - ``[14:11]``
     - pass, 0 to 15
   * -
     - ``[15]``
     - channel bank of the window
   * - ``chn_tag``
     - ``[6:0]``
     - subcarrier
   * -
     - ``[8:7]``
     - beat, 0 to 2
   * -
     - ``[14:9]``
     - not used, sent as zero
   * -
     - ``[15]``
     - bank
   * - ``pri_tag``
     - ``[10:0]``
     - RE index
   * -
     - ``[14:11]``
     - pass that the priors belong to, 1 to 15
   * -
     - ``[15]``
     - channel bank of the window the priors belong to

An RE index of 1792 or more is outside the window. The block does not check it. It is checked
for order and counted like any other index, and its LLR word is not defined.

Windows and passes
------------------

A window is 128 subcarriers by 14 symbols. Windows alternate between channel banks 0 and 1,
starting with bank 0 after a core reset, and every sample of a window names its bank. The
front end sends all passes of one window before the first sample of the next.

Pass 0 carries no priors and sends its REs in ascending RE index, so symbol 0 of every
subcarrier comes first. The block computes the Gram matrix of a subcarrier from its symbol-0
RE in pass 0 and reuses it for the rest of the window. A pass-0 RE whose index is not the
previous pass-0 index plus one (or 0 for the first of a window) is out of order. It is counted
in ``ORDER_ERRORS`` and detected with whatever Gram matrix the subcarrier holds, and it does
not compute a Gram matrix even on symbol 0. The expected index then continues from it. It
restarts at 0 with every new window, so a short window that ends at index 99 leaves the next
window's RE 0 in order.

An iterated pass (1 to 15) may send its REs in any order. Each RE reads the priors stored
for its index. Priors are used when their pass and bank equal the sample's pass and bank,
otherwise the RE is detected as in pass 0 (means 0 and variance 10 on the integer symbol grid,
the energy of the alphabet) and counted in ``STALE_PRIORS``. The bank check matters at a window
change. A prior of the old window that arrives after the new window's pass-0 RE has cleared the
entry is stored, but the new window never uses it.

A Gram matrix computed by a pass-0 symbol-0 RE reaches the memory in the second slot after
that RE issues. A sample of the same subcarrier offered in those two slots, of any pass, is
held at the port until the write has landed, so every RE reads the Gram matrix of its own
window. In-order traffic never waits for this, since the next RE of a subcarrier follows 128
REs later. A window whose pass 0 has only symbol 0 and whose pass 1 starts from its last
subcarrier waits up to two slots.

Channel port
~~~~~~~~~~~~

A bank is loaded with 384 beats: subcarriers 0 to 127 in ascending order, beats 0, 1 and 2
of each in turn. The block loads bank 0 first and then alternates. It accepts beats for a
bank while fewer than 128 of its subcarriers are complete, and holds ``chn_ready`` low once
the bank is complete until the bank is freed. A bank is freed when its window retires, which
is exactly 64 cycles after the first sample of the next window issues. ``chn_ready`` for the
freed bank can be high from the next cycle, 65 cycles after that issue, so its first beat can
transfer 66 cycles after the sample's transfer. Every RE pass of the
retiring window has left the pipeline by then, since each was issued earlier and reaches the
output FIFO within 64 cycles. The first beats of the next bank may arrive while the current
window runs.

The bank state does not depend on the samples. A bank is closed to beats from its 128th
complete subcarrier until its window retires, whether or not a sample of the window has issued,
and a bank that is still loading keeps taking beats while its window is detected.

Each beat is written where the load order puts it. A beat whose tag disagrees with that
place (bank, subcarrier or beat) is still written there and counted in ``CHANNEL_ERRORS``.

Sample port
~~~~~~~~~~~

The block issues one RE pass every ``16 / L`` cycles, where ``L`` is the number of lanes
(``CAPABILITY``). ``smp_ready`` is high only in the cycle before an issue slot, and only
when ``smp_valid`` was already high in the cycle before that, an output credit is free, the
sample's subcarrier is complete in its bank, and no Gram matrix of that subcarrier is still
on its way to the memory. A sample that starts a new window also needs
its bank to have been freed since that bank's previous window, so a short window can never let
a later window reuse a bank whose old channel is still stored, and it needs a settings set
committed for its bank (see Registers). The sample is then issued in the next cycle, so an
accepted sample never waits. A sample whose subcarrier is not yet loaded is
held at the port until it is. ``smp_ready`` is decided one cycle ahead, and a subcarrier counts
as complete from the cycle after the transfer of its last beat.

A sample whose bank differs from the running window's starts a new window. The new window runs
on the settings set of its bank, which a commit naming that bank has filled. The previous window
keeps its own set until it retires, so RE passes of both windows can be in the pipeline
together. When a window retires its set is emptied, so every window needs a commit of its own.
Until it arrives, the first sample of the window waits at the port.

The LLR word of an RE pass appears at most 64 cycles after the sample's transfer when
``llr_ready`` is high.

Prior port
~~~~~~~~~~

Priors may arrive in any RE order. ``pri_ready`` is high while the prior write buffer has a
free entry. A prior is used by a sample of the same RE and pass that is accepted in the same
cycle as the prior or later, whether or not the prior has reached the memory yet. A sample
accepted before its prior does not use it. When two
priors for one RE are accepted, the later one is used. A prior for an RE must be accepted
after that RE's sample of the previous pass. If it arrives earlier, the order against that
sample's own memory write is free: the RE of the next pass may see the prior or find it
stale. Priors of a window must be accepted before the first sample of the next window on the
same bank, since the tag cannot tell them from that window's own.

LLR port
~~~~~~~~

LLR words leave in the order in which their samples were accepted. ``llr_valid`` stays high
until the transfer. The output FIFO holds one word for every RE pass that can be in flight,
and the sample port takes no sample without a free entry, so ``llr_ready`` held low stops
the sample port and never loses a word.

Registers
---------

The register port runs on ``cfg_clk``. A master raises ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` stable. The block raises ``cfg_ack`` one cycle later, with
``cfg_rdata`` valid for a read while ``cfg_ack`` is high. The master then drops ``cfg_req``,
and the block drops ``cfg_ack`` in the next cycle. ``cfg_rdata`` is zero while ``cfg_ack`` is
low. Reads of unlisted addresses return zero and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - ``0x0000``
     - ``CAPABILITY``
     - RO
     - ``[3:0]``
     - L
     - number of candidate lanes (1, 2 or 4)
   * - ``0x0004``
     - ``ENUM_LAYER``
     - RW
     - ``[1:0]``
     - 0
     - enumerated layer of the next committed settings
   * - ``0x0008``
     - ``NOISE_VAR``
     - RW
     - ``[15:0]``
     - 0
     - noise variance per complex dimension, in Gram units (0 is taken as 1)
   * - ``0x000C``
     - ``LLR_SCALE``
     - RW
     - ``[15:0]``
     - 0
     - LLR scale, ``LLR = metric * LLR_SCALE / 2^16``, the scale taken to ten significant bits
   * - ``0x0010``
     - ``COMMIT``
     - W / RO
     - ``[2:0]``
     - 0
     - write: start a handshake, bit 0 set applies the settings to the bank in bit 1, bit 2 set
       clears the core reset flag; read: handshake busy in bit 0
   * - ``0x0014``
     - ``STALE_PRIORS``
     - RO
     - ``[15:0]``
     - 0
     - iterated RE passes detected without priors
   * - ``0x0018``
     - ``ORDER_ERRORS``
     - RO
     - ``[15:0]``
     - 0
     - pass-0 REs out of order
   * - ``0x001C``
     - ``CHANNEL_ERRORS``
     - RO
     - ``[15:0]``
     - 0
     - channel beats whose tag disagreed with the load order
   * - ``0x0020``
     - ``CORE_STATUS``
     - RO
     - ``[15:0]``
     - 0
     - the core's settings state: bits 0 and 1 set when the set of bank 0 or 1 is full, bit 2
       set after a core reset until cleared, bits ``[15:8]`` sets written since the core reset,
       modulo 256

Bits outside the listed fields read 0, and writes to them are ignored.

The three counters and ``CORE_STATUS`` belong to the core, and the counters saturate at 65535.
The register file holds the copy that the last handshake returned.

A write to ``COMMIT`` copies ``ENUM_LAYER``, ``NOISE_VAR``, ``LLR_SCALE`` and bits 0 to 2 into
a transfer register and starts a request/acknowledge handshake with the core. ``COMMIT`` reads 1
from the write until the register side has seen the acknowledge fall, so the snapshot is in place
when ``COMMIT`` reads 0. A write to ``COMMIT`` while it reads 1 is ignored.
Writes to the setting registers during a handshake change only the registers, never the
transfer in progress.

With bit 0 clear the handshake is a status request, and the core only returns its snapshot.
With bit 0 set the settings are meant for the next window on the bank given by bit 1, and the
core keeps one set per bank:

- If the bank's set is empty and no window of that bank is running, the set is written at once
  and the handshake ends.
- Otherwise the handshake waits until the bank's window retires, which empties the set, and the
  set is written in the next cycle for the next window on the bank. A full set is never
  replaced, whether or not its window has started. ``COMMIT`` reads 1 meanwhile. A window
  retires only after the first sample of the other bank, so the commit for window N+2 ends
  after window N+1 has started.
- The snapshot is taken when the core answers. It holds the counters and ``CORE_STATUS`` as
  they stand after the handshake's own write.
- With bit 2 set the core clears its reset flag after taking the snapshot, so the snapshot
  still shows a reset that the clear acknowledges.

Software commits once per window, in window order, naming the bank of the window. Settings
committed for window N+1 may therefore be sent at any time while window N runs, and those for
N+2 right behind them. A window whose first sample arrives before its commit waits for it, and
a window never runs on a set meant for another. A commit for N+2 sent before the one for N+1
would block the port while N+1 waits, so the order is the software's to keep.

After a reset, software learns from ``CORE_STATUS`` what the core holds:

- After a register reset that cut a commit short, software sends a status request. If the set
  count is one more than after its last completed commit, the core took the cut commit and it
  is not sent again. Otherwise software sends it again. A second copy of a commit that the core
  took would wait for a window that retires only after the next commit, and lock the port.
- After a core reset both sets are empty, the set count is 0 and bit 2 reads 1 in every snapshot
  until a handshake with bit 2 set clears it.
- The core answers every request exactly once. A core reset does not drop the acknowledge,
  which falls once the core sees the request low, during a reset too. A commit that the core
  answered up to the first cycle of its synchronized reset was applied, and the reset then
  emptied its set, so bit 2 shows in the next handshake. A handshake that the core had not
  answered by then, whether waiting for its bank or raised during the reset, is answered after
  the reset without applying its settings or its bit 2, and its snapshot shows both sets empty,
  set count 0 and bit 2. A request raised within about three core cycles of the end of the
  reset can fall on either side, and its snapshot shows which.
- A commit whose request reaches the core only after its reset is applied as usual, for the
  first window on its bank after the reset. Software that issues a core reset sends a status
  request with bit 2 after it. It then commits again, bank 0 first, each bank whose set reads
  empty in the first snapshot that shows bit 2, for the windows sent after the reset.
- A snapshot that shows bit 2 is read by the core reset rules alone, also after a register
  reset. The set count is then not compared, and a cut commit is not sent again on its own.

Resets
------

Each reset is synchronized to its own clock by two flip-flops, so it takes effect two cycles
after the pin falls and ends two cycles after the pin rises. While the synchronized reset is
active every ready and ``cfg_ack`` is low, and every valid the block drives is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every RE pass in flight and every LLR word in the FIFO is discarded. Both banks are
       free, the load order restarts at bank 0, both settings sets are empty, the prior write
       buffer is emptied and the counters and the set count clear. The core reset flag of
       ``CORE_STATUS`` is set. The first window after the reset waits at the
       port for a commit naming bank 0, since the register file does not send its values
       again by itself. Memory
       contents are kept, so a prior entry written before the reset can still match. The
       register file keeps its values. A handshake in progress ends after the reset without
       applying its settings (see Registers).
   * - ``cfg_rst_n`` alone
     - The registers return to their reset values and ``COMMIT`` reads 0. A handshake in
       progress is dropped by the register side. The transfer register has no reset and
       keeps its value, so the core either applied the settings whole before it saw the
       request fall, or not at all, and returns to idle. This also holds for a commit that
       was waiting for its bank. Software sends a status request after the reset and sends the
       commit again only if the set count shows that the core did not take it. A new handshake
       starts only after the core has dropped its acknowledge.

Both clocks run while their resets are asserted. At power-up, and after scan test, both resets
are asserted, and ``core_rst_n`` rises only after ``cfg_rst_n`` has
been low for at least three ``cfg_clk`` cycles. Until the register reset has taken effect the
request flop holds a power-up value, and a core already out of reset could take it as a commit
of random settings.

Every core unit clears from its own register copy of the synchronized reset, one cycle
after it, so the core ports stay closed for one cycle after the core reset ends. In that
cycle every ready is still low. ``chn_ready`` and ``pri_ready`` can be high from the second
cycle, and ``smp_ready`` rises at the first issue slot with a waiting sample, with the same
rules as at any other time. A register access raised in the first cycle after the register
reset ends is answered one cycle later.
