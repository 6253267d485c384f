Strawberry-TMU interface
========================

The unit has three neighbours. The texture front end sends sample requests and takes results on the
west edge, the cache controller takes tap requests and returns grants and fills on the north edge,
and an APB master programs the descriptors from the south edge. The five streams run on ``clk`` with
valid/ready handshakes, and APB runs on ``pclk``. Release 4.0 adds a parity error log on APB and the
interrupt ``irq_parity`` beside the APB pins. This document gives what is seen at the ports,
fully enough to verify from. The function behind them is in ``doc/specification.rst``.


Ports
-----

.. list-table:: Clocks, resets and scan
   :header-rows: 1
   :widths: 18 7 7 68

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of all clock gates, low in functional mode
   * - ``scan_in[16:0]``
     - in
     - 17
     - scan chain inputs, chains 0 to 15 on ``clk`` and chain 16 on ``pclk``
   * - ``scan_out[16:0]``
     - out
     - 17
     - scan chain outputs

.. list-table:: Sample request, from the front end, on ``clk``
   :header-rows: 1
   :widths: 18 7 7 68

   * - port
     - dir
     - bits
     - meaning
   * - ``req_valid``
     - in
     - 1
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - the unit takes a request
   * - ``req_x``, ``req_y``, ``req_z``
     - in
     - 32 each
     - FP32 direction
   * - ``req_quad``
     - in
     - 2
     - position in the quad: 0 top left, 1 top right, 2 bottom left, 3 bottom right
   * - ``req_desc``
     - in
     - 4
     - descriptor index, used from the first request of each quad

.. list-table:: Tap request, to the cache controller, on ``clk``
   :header-rows: 1
   :widths: 18 7 7 68

   * - port
     - dir
     - bits
     - meaning
   * - ``tap_valid``
     - out
     - 1
     - a tap request is offered
   * - ``tap_ready``
     - in
     - 1
     - the controller takes it
   * - ``tap_face``
     - out
     - 12
     - face of each tap, 0 to 5 (+X, -X, +Y, -Y, +Z, -Z)
   * - ``tap_x``, ``tap_y``
     - out
     - 40 each
     - texel coordinates of each tap at the sample's level, 0 to n - 1
   * - ``tap_level``
     - out
     - 4
     - mip level, 0 to 10, the same for the four samples of a quad
   * - ``tap_frac_x``, ``tap_frac_y``
     - out
     - 8 each
     - bilinear fractions of the sample
   * - ``tap_missing``
     - out
     - 4
     - set for the corner tap, which is not to be read
   * - ``tap_desc``
     - out
     - 4
     - descriptor index of the sample's quad

.. list-table:: Grant, from the cache controller, on ``clk``
   :header-rows: 1
   :widths: 18 7 7 68

   * - port
     - dir
     - bits
     - meaning
   * - ``gnt_valid``
     - in
     - 1
     - a grant is offered
   * - ``gnt_ready``
     - out
     - 1
     - the unit takes it
   * - ``gnt_slot``
     - in
     - 44
     - store slot of each tap, ``{line[6:0], y[1:0], x[1:0]}``
   * - ``gnt_frac_x``, ``gnt_frac_y``
     - in
     - 8 each
     - copies of the tap request's fractions
   * - ``gnt_missing``
     - in
     - 4
     - copy of the tap request's missing bits

.. list-table:: Fill, from the cache controller, on ``clk``
   :header-rows: 1
   :widths: 18 7 7 68

   * - port
     - dir
     - bits
     - meaning
   * - ``fill_valid``
     - in
     - 1
     - a fill is offered
   * - ``fill_ready``
     - out
     - 1
     - the unit takes it
   * - ``fill_line``
     - in
     - 7
     - line of the store, 0 to 127
   * - ``fill_block``
     - in
     - 2
     - 2x2 block inside the line, ``{y[1], x[1]}`` of its texels
   * - ``fill_data``
     - in
     - 128
     - four RGBA8 texels, already decoded

.. list-table:: Result, to the front end, on ``clk``
   :header-rows: 1
   :widths: 18 7 7 68

   * - port
     - dir
     - bits
     - meaning
   * - ``res_valid``
     - out
     - 1
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - the front end takes it
   * - ``res_rgba``
     - out
     - 64
     - four 16-bit UNORM channels

.. list-table:: APB, on ``pclk``
   :header-rows: 1
   :widths: 18 7 7 68

   * - port
     - dir
     - bits
     - meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB select, enable and direction
   * - ``apb_paddr``
     - in
     - 8
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - error, valid with ``apb_pready``

.. list-table:: Interrupt, on ``pclk`` (release 4.0)
   :header-rows: 1
   :widths: 18 7 7 68

   * - port
     - dir
     - bits
     - meaning
   * - ``irq_parity``
     - out
     - 1
     - parity error interrupt, active high, south edge beside the APB group

The taps of a sample are numbered 0 to 3 in the order (x0, y0), (x1, y0), (x0, y1), (x1, y1), and
tap 0 is in the low bits of each packed field.

.. list-table:: Packed fields
   :header-rows: 1

   * - field
     - tap i, or texel, or channel
   * - ``tap_face``
     - bits [3i+2:3i]
   * - ``tap_x``, ``tap_y``
     - bits [10i+9:10i]
   * - ``tap_missing``, ``gnt_missing``
     - bit i
   * - ``gnt_slot``
     - bits [11i+10:11i]
   * - texel word (in ``fill_data``)
     - R [7:0], G [15:8], B [23:16], A [31:24]
   * - ``fill_data``
     - texel (x0, y0) of the block in [31:0], (x1, y0) in [63:32], (x0, y1) in [95:64], (x1, y1) in
       [127:96]
   * - ``res_rgba``
     - R [15:0], G [31:16], B [47:32], A [63:48]


Transfers
---------

A transfer happens in the cycle whose closing rising edge of its clock sees valid and ready both
high. We number cycles by their closing edge. Each valid, ready and data output comes straight from
a flip-flop, and no ready depends on a valid in the same cycle. Once the unit raises ``tap_valid``
or ``res_valid`` it keeps it high, with the data unchanged, until the transfer. The unit looks at
its inputs only at the closing edge of a transfer, so a neighbour may raise or drop a valid, and
change the data, in any cycle in which no transfer happens. Inputs on ``clk`` change only before its
falling edge, as the port budgets give, because the clock gate's simulation model takes its enable
at that edge.

While ``res_valid`` is low, ``res_rgba`` keeps the value it had in the cycle before, because its
register loads only at an edge after which ``res_valid`` is high. The one exception is the edge at
which the logic takes a core reset (edge 3 after ``rst_n`` falls), where it may load a result that
the reset then drops. The register has no reset, so ``res_rgba`` is undefined until the first
result after power-up.

Each accepted request gives one tap request, and each accepted grant one result, in order.


Registers
---------

The descriptors are sixteen 32-bit registers on APB. Their contents serve the address pipeline from
the core domain.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``apb_paddr``
     - register
     - access
     - reset value
   * - 0x00 + 4 x i, i = 0 to 15
     - ``DESC`` i
     - read, write
     - 0x00000000

.. list-table:: ``DESC`` fields
   :header-rows: 1
   :widths: 12 15 73

   * - bits
     - field
     - meaning
   * - [3:0]
     - ``log2_size``
     - log2 of the face size, 0 to 10 for 1 to 1024. In release 1.0, values 11 to 15 are stored and
       read back as written and used as 10. Release 1.1 refuses a write of such a value.
   * - [7:4]
     - ``min_level``
     - lowest mip level. Release 1.1 refuses a write with ``min_level`` above ``max_level``.
   * - [11:8]
     - ``max_level``
     - highest mip level
   * - [19:12]
     - ``bias``
     - LOD bias, two's complement with 4 fraction bits, -8.0 to +7.9375
   * - [31:20]
     -
     - read as 0, ignored on write

Each entry resets to 0: a 1x1 face, levels 0 to 0, bias 0. Any transfer with ``apb_paddr[7:6]`` or
``apb_paddr[1:0]`` not zero completes with ``apb_pslverr`` high, writes nothing and reads 0. Release
4.0 takes the three addresses 0x60, 0x64 and 0x68 out of that set (see Parity registers below).

Descriptor rule (release 1.1). A write to ``DESC`` i whose ``log2_size`` is above 10, or whose
``min_level`` is above its ``max_level``, is refused, so that a driver fault shows at the write and
not later as a wrong mip level. The rule looks only at bits [11:0] of ``apb_pwdata``, which the
master holds through the transfer. A refused write is handled exactly as a transfer to an unmapped address: it
writes nothing, starts no handshake into the core and completes with ``apb_pslverr`` high. For
example, 0x0000000B (``log2_size`` 11) and 0x00000150 (``min_level`` 5, ``max_level`` 1, size 1) are
refused, while 0x0000000A and 0x00000550 are written. Reads are never refused, and the entry keeps
the value it had. Release 1.0 has no such rule and writes every word.

Parity registers (release 4.0). Release 4.0 stores two even-parity bits with every texel and logs
the taps that read a word whose parity fails. Three registers give the driver the log, and they
exist in release 4.0 only. All three reset to 0, and unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``apb_paddr``
     - register
     - access
     - reset value
   * - 0x60
     - ``PAR_CONTROL``
     - read, write
     - 0x00000000
   * - 0x64
     - ``PAR_STATUS``
     - read, write to acknowledge
     - 0x00000000
   * - 0x68
     - ``PAR_LOCATION``
     - read
     - 0x00000000

.. list-table:: ``PAR_CONTROL`` fields
   :header-rows: 1
   :widths: 12 15 73

   * - bits
     - field
     - meaning
   * - [0]
     - ``enable``
     - interrupt enable, written and read back
   * - [1]
     - ``inject``
     - a write of 1 arms an injection by setting ``pending``, and a write of 0 leaves ``pending`` as
       it is. Reads 0.
   * - [3:2]
     - ``halves``
     - halves whose parity bit an injection inverts, bit 2 the low half and bit 3 the high half,
       written and read back
   * - [4]
     - ``pending``
     - an injection is armed and waits for the next fill. Read only.
   * - [31:5]
     -
     - read as 0, ignored on write

.. list-table:: ``PAR_STATUS`` fields
   :header-rows: 1
   :widths: 12 15 73

   * - bits
     - field
     - meaning
   * - [0]
     - ``error``
     - at least one tap in error is logged, which is the case exactly when ``count`` is above 0. A
       write with bit 0 set is an acknowledge.
   * - [1]
     - ``overflow``
     - the log holds a tap in error that ``PAR_LOCATION`` does not describe. Read only.
   * - [15:2]
     -
     - read as 0, ignored on write
   * - [31:16]
     - ``count``
     - taps in error, saturating at 65,535. An acknowledge subtracts bits [31:16] of its write data.

.. list-table:: ``PAR_LOCATION`` fields
   :header-rows: 1
   :widths: 12 15 73

   * - bits
     - field
     - meaning
   * - [10:0]
     - ``slot``
     - store slot (``gnt_slot`` field of the tap) of the first tap in error logged while ``count``
       was 0
   * - [12:11]
     - ``halves``
     - its halves in error, bit 11 the low half and bit 12 the high half
   * - [31:13]
     -
     - read as 0

A write to ``PAR_LOCATION`` is taken like any other parity register write and changes nothing. A
write to ``PAR_STATUS`` with bit 0 clear changes nothing either. The descriptor rule applies to
descriptor writes only, so no write to a parity register is refused. Every address outside 0x00
to 0x3C and 0x60 to 0x68, for example 0x40, 0x44, 0x6C, 0x7C or 0x80, keeps the rule of release 3.0
and completes as an error transfer (see APB transfers).


APB transfers
-------------

The slave follows the APB protocol with wait states, and it starts a transfer on ``apb_psel``. A
transfer to a descriptor goes to the core domain through a four-phase request and acknowledge.
``apb_pready`` stays low until the acknowledge returns and is then high for one cycle, with
``apb_prdata`` holding the entry for a read. A write lands in the table in one ``clk`` cycle before
the acknowledge returns, so a quad whose first request is accepted after the write completes uses
the new entry. This order needs a ``clk`` period shorter than three ``pclk`` periods (30 ns with
``pclk`` at 100 MHz) and ``clk`` running from edge T, at which the core takes the transfer, to edge
T + 1. Otherwise the transfer can complete before its entry or parity register changes at T + 1.

When the handshake is idle, the slave starts it at the ``pclk`` edge that ends the setup phase, and
the core takes the transfer at the third ``clk`` edge after that ``pclk`` edge. A write changes its
entry at the fourth, so a quad whose first request is accepted at that edge or earlier uses the old
entry, and one accepted at a later edge uses the new one. These counts assume that the first
synchronizer flop takes the request at the first ``clk`` edge after it rises, as in simulation. In
silicon a ``clk`` edge close to the ``pclk`` edge can leave it to the next edge, and the write then
lands one edge later. With ``clk`` at 1 GHz a transfer from an idle handshake completes after three
wait states, and one whose setup phase starts at the completion of another handshake transfer has
four. The master must allow any number of wait states. A descriptor transfer needs ``clk`` running,
and with ``clk`` stopped before edge T it waits.

A descriptor transfer that the master ends without a completion is abandoned. The master ends it by
dropping ``apb_psel`` or by starting a new setup phase (``apb_penable`` low after the access phase),
as it does after its own reset. The handshake of an abandoned transfer still runs to its end in the
core, so an abandoned write may land in the table. Its completion is never given to a later
transfer, which is served after that handshake ends or after the slave's reset.

In release 4.0 a transfer to a parity register (0x60, 0x64 or 0x68) goes through the same
handshake with the same timing as a descriptor transfer. We call T the edge at which the core takes
it, the third ``clk`` edge after the ``pclk`` edge that ends the setup phase (in simulation, one edge
later in silicon when the first synchronizer flop misses). A read returns the register as it stands
after edge T - 1, because the read copy is loaded at T. A write lands at edge L = T + 1, the edge at
which a descriptor entry would change. Transfers to the parity registers complete with
``apb_pslverr`` low.

A transfer to any other address, and in release 1.1 a refused descriptor write, does not reach the
core. It completes with ``apb_pslverr`` high and ``apb_prdata`` 0. An error transfer waits only
behind an abandoned transfer's handshake or the slave's reset, and otherwise completes in its first
access cycle. Behind the handshake of an abandoned transfer it is taken at the first ``pclk`` edge
after that handshake has ended, and it completes at the next edge. Behind the slave's reset it is
taken at ``pclk`` edge 6 after ``presetn`` rises and completes at edge 7 (see Resets below).


Parity log (release 4.0)
------------------------

Release 4.0 keeps two parity bits beside each texel in the store. Every SRAM word holds the texel in
bits [31:0], bit 32 the even parity of bits [15:0] (the low half) and bit 33 the even parity of bits
[31:16] (the high half), so the XOR of each half with its parity bit is 0. A fill writes both bits of
each of its four words from the data it writes. Texels go to the filter as read, so every result is
release 3.0's bit for bit whether or not its taps are in error. The rules in this section are
release 4.0's.

Fill write data. A fill accepted at edge A has its four words registered beside the SRAMs at edge
W = A + 1 when it takes the next store slot, and the SRAMs write them at W + 1. When a grant accepted
before the fill still has read slots to issue in the cycles after A, the fill waits for them, and W
is one edge later for each such slot. A fill accepted in the same cycle as a grant goes ahead of that
grant, so with no older grant waiting it has W = A + 1. A fill accepted at G + 1 behind a grant
accepted at G that needs three slots has W = G + 4.

Tap check. Every tap whose ``gnt_missing`` bit is clear is checked on the 34-bit word that it
reads, replay reads included. Two taps that share one read are checked as two taps. A tap is in error
when either half fails, and its halves in error are given as {high half, low half}. A tap with its
missing bit set is never checked. The taps of a grant accepted at edge G that are read in its first
slot, with no fill ahead, are counted at edge G + 5. A tap read in the grant's k-th slot is counted at
G + 4 + k, and one edge later when a fill goes ahead of the grant. The taps counted at one edge
therefore come from one read slot of one grant.

Log update. At each edge the log first applies an acknowledge and then the taps in error counted at
that edge:

1. An acknowledge is a write to ``PAR_STATUS`` with bit 0 set. If one lands at this edge, the count
   becomes c = max(count - pwdata[31:16], 0). If c is 0, error, overflow and ``PAR_LOCATION`` clear.
   Otherwise overflow is set and error stays set. Without an acknowledge, c is the count.
2. If n taps in error are counted at this edge (n > 0), and c is 0, ``PAR_LOCATION`` takes the slot
   and halves of the lowest-numbered of them and error is set. Overflow is set if any of the n taps
   has a slot other than the logged one, which is the slot just taken when c was 0. The count
   becomes min(c + n, 65535).

Overflow compares slots only, not halves. Some examples, each from an empty log:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - events
     - log after them
   * - tap 1 of a sample reads an upset word at slot S, and tap 0 of the next sample reads it again
     - count 2, error, no overflow, location S
   * - taps 0 and 2 of one read slot are in error on different words
     - count 2, error, overflow, location of tap 0
   * - the driver reads count 1, another word is counted, then the acknowledge of 1 lands
     - count 1, error, overflow, the old location
   * - an acknowledge of 0 lands while the count is 3
     - count 3, error, overflow
   * - an acknowledge of 5 lands while the count is 3
     - count 0, everything clear
   * - 65,536 taps in error without an acknowledge
     - count 65,535, where it stays

Inject. A ``PAR_CONTROL`` write with bit 1 set sets ``pending`` at its landing edge L. The first fill
whose write data are registered after L (W > L) has the parity bits of its four words selected by
``halves`` inverted, and ``pending`` clears at that W. ``halves`` is taken as it stands before W,
so a write that changes it at W does not apply to that fill. A fill registered at L itself is written
with good parity, which is the case for a fill accepted at L - 1 with the store free, while a fill
accepted at L with the store free is the one injected (W = L + 1). With ``halves`` 0 the injection
is spent on the fill and no bit is inverted. ``pending`` is one bit, so arming again while it is set
still gives one injection. A read of ``PAR_CONTROL`` returns bit 1 as 0, so writing back what was read
neither arms a second injection nor cancels the pending one. Inject does not depend on ``enable``. The
taps that later read an injected word are in error in the inverted halves.

Interrupt. A core flag loads error AND enable, as they stand after each ``clk`` edge, at the next
edge, so it rises one edge after the edge at which error or enable becomes 1 and falls one edge
after either becomes 0. ``irq_parity`` is this flag passed through a two-flop synchronizer on
``pclk`` and an output flop. It rises at the third ``pclk`` edge after the flag rises and falls at
the third ``pclk`` edge after the flag falls. As for the APB handshake, these counts hold in
simulation, and in silicon either change can come one ``pclk`` edge later. For example, with enable
set, a tap in error of a grant accepted at G is counted at G + 5, the flag rises at G + 6, and
``irq_parity`` rises at the third ``pclk`` edge after that ``clk`` edge. The output flop takes the
synchronized APB reset, as ``apb_pready`` does, so ``irq_parity`` is low from ``pclk`` edge 3 after
``presetn`` falls, within the limit on ``clk`` given under Resets. It sits on the ``pclk`` scan
chain and toggles during scan shift.

.. list-table:: Where parity events meet in one cycle
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - an acknowledge lands at the edge at which taps in error are counted
     - the acknowledge is applied first. If it brings the count to 0, the new taps start a fresh
       log with their own location, and overflow is set only if they read two different slots.
       Otherwise they are added and overflow is set.
   * - a ``PAR_STATUS`` read is taken at the edge at which taps in error are counted
     - the read returns the log without them, since it copies the log as it stood after the edge
       before. They stay in the count for the next read.
   * - a ``PAR_CONTROL`` write with bit 1 set lands at the edge at which a fill's data are registered
     - that fill is written with good parity, and the next fill is injected
   * - the same, with ``pending`` already set by an earlier write
     - that fill takes the earlier injection with the old ``halves``, and ``pending`` stays set for
       the next fill
   * - a ``PAR_CONTROL`` write sets enable at the edge at which error becomes 1, or while error is set
     - the flag rises at the next edge
   * - a ``PAR_CONTROL`` write clears enable while error is set
     - the flag falls at the next edge and ``irq_parity`` follows. The log is kept.
   * - an injected fill and a grant that reads its words are accepted in the same cycle
     - the fill is written first, and the grant's taps read the injected words and are in error
   * - taps in error are counted while the log is in APB reset
     - they are lost

An acknowledge and a ``PAR_CONTROL`` write never land at the same edge, because the handshake
carries one transfer at a time.


Latency and throughput
----------------------

The latency of a sample is the cycle of its output transfer less the cycle of its input transfer,
measured with the output's ready held high.

Request to tap. With ``tap_ready`` high, the first sample of a quad reaches the tap port in cycle

::

    first tap = max(closing request + 21, previous tap + 1)

where the closing request is the cycle of position 3 itself, or of the next quad's first request
when that request closes the quad, and the previous tap is the cycle of the last tap request of the
quads before. The later samples of the quad follow one per cycle. For a whole quad sent back to
back each sample takes 24 cycles, against the limit of 26. Note that the first term alone is not
enough when earlier samples still wait. A whole quad followed at once by a lone position 3 gives
the lone sample 24 cycles, not 21.

.. list-table:: Examples, with ``tap_ready`` high and nothing in flight before
   :header-rows: 1
   :widths: 50 50

   * - requests
     - latency
   * - positions 0, 1, 2, 3 in consecutive cycles
     - 24 for each sample
   * - a gap of g cycles between positions 1 and 2
     - 24 + g for positions 0 and 1, 24 for positions 2 and 3
   * - positions 0, 1, 2, then the next quad's position 0 in the next cycle
     - 24 for each of the three
   * - a lone position 3
     - 21
   * - positions 0, 1, 2, 3 and then a lone position 3 in consecutive cycles
     - 24 for each of the five
   * - position 0 in each cycle, each one closing the quad before
     - 22 for each

Grant to result. A grant that needs ``slots`` store read slots, from its own collisions, reaches
the result port ``10 + (slots - 1)`` cycles after it is accepted, with ``res_ready`` high, and one
cycle later if a fill goes first. At most one fill can go first, namely one accepted in the same
cycle as the grant or an older fill that still waits. A grant does not wait behind the replays of an
earlier grant. Grants that the address pipeline produces need 1 to 3 slots, so their latency is 10
to 12, or 13 behind a fill. A grant with four read taps in one bank needs 4 slots and takes 13
cycles, or 14 behind a fill, but the address pipeline never produces one.

Throughput. With ``tap_ready`` high, ``req_ready`` stays high whatever the order of positions, and a
request can be taken in each cycle. With ``res_ready`` high the store serves one access in each
cycle while an accepted fill or grant read waits for it, so a grant can be accepted in each cycle
and the result port delivers one result per cycle, less one cycle for each fill and each replay
slot.

Clock gating in release 2.1. Release 2.1 clocks each SRAM only in the cycles in which it reads or
writes, and each descriptor entry only in the cycles in which it is written or cleared. Nothing at
the ports changes: every rule, latency and reset behaviour in this document holds for it unchanged.
An SRAM's read data holds while its clock is stopped, so the crossbar sees the word of the SRAM's
last read, just as it does in the earlier releases when an SRAM is not enabled.

Release 1.2. Release 1.2 runs release 2.1's RTL at 1.0 GHz, with the same clock gates, in release
1.1's place. Nothing at the ports changes against release 1.1 either: every port, rule, latency and
reset behaviour in this document holds for it unchanged.

Release 3.0. Release 3.0 is release 1.2 with less area, in an outline of its own for the next chip.
Nothing at the ports changes against release 1.2: every port, rule, latency and reset behaviour in
this document holds for it unchanged, cycle for cycle. The lockstep bench (``make check-lockstep``)
runs release 1.2's RTL beside it and holds every output equal in every cycle of ``clk`` and
``pclk``, compared at each falling edge, on release 1.2's bench runs, on its own quad cases with
``tap_ready`` low across each level stage and on random traffic with resets. The pins keep release
1.1's edges, their order along each edge, and their layers and shapes. Only their positions along
the edges change, in the smaller outline given in the specification, section "Release 3.0: area
recovery of the 1.0 GHz part".

Release 4.0. Release 4.0 is release 3.0 with texel parity, the parity registers and
``irq_parity``. Every other port keeps release 3.0's behaviour, cycle for cycle, including every
result, latency, ready rule, throughput and reset edge in this document, and every APB address
outside 0x60 to 0x68 answers as in release 3.0. The pins keep release 3.0's order along each edge, and
``irq_parity`` is added on the south edge beside the APB group.


Ready outputs
-------------

Each ready is a flop, so its value in cycle n + 1 is decided by what happens up to the edge that
closes cycle n. Outside reset the rules below are exact. All ready outputs are low while the logic
behind them is in reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ready
     - value in cycle n + 1
   * - ``req_ready``
     - low exactly when the tap skid holds two tap requests in n + 1 (the one offered on ``tap_*``
       and one behind it), which is also when the address pipeline is stalled
   * - ``gnt_ready``
     - high exactly when the grant skid is empty or issues its last read slot in n + 1, and fewer
       than 16 grants are owed at the start of n + 1. A grant is owed from its acceptance until its
       result is transferred, so a grant accepted in n counts and a result transferred in n does not.
   * - ``fill_ready``
     - low exactly when the fill skid holds a fill that cannot be written in n + 1 because an older
       grant still has read slots to issue. Result entries never hold it low.
   * - ``apb_pready``
     - high only in the cycle that completes a transfer

In practice ``gnt_ready`` is low for ``slots - 1`` cycles after a grant is accepted, and for one
cycle more when a fill goes ahead of the grant's reads. That fill was accepted in the same cycle as
the grant or is an older fill that still waits.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a fill and a grant that reads the fill's line are accepted in the same cycle
     - the fill is written first and the grant reads the new texels
   * - a fill is accepted in an earlier cycle than a grant that reads its line
     - the grant reads the new texels, even if the fill still waits for its slot
   * - a grant is accepted in an earlier cycle than a fill that writes its line
     - the grant reads the old texels, and the fill waits until the grant's reads and replays are done
   * - a grant is offered but not taken while a fill that replaces its line is offered
     - the fill can be accepted first, and the grant then reads the new texels. The controller must not
       offer such a fill (rule 5 below).
   * - a fill and a grant on different lines are offered in one cycle with both readies high
     - both are accepted, the fill takes the next store slot, the grant's reads follow one cycle later
       and its result is one cycle later. ``gnt_ready`` is low in the next cycle.
   * - two fills of the same block
     - written in acceptance order, the later one wins
   * - two taps of a grant with equal slots
     - one read serves both, no collision
   * - two taps of a grant in one bank with different slots
     - a collision, which costs the grant one more read slot for each extra slot in that bank.
       ``gnt_ready`` is low for those cycles and the result is later by as many.
   * - a tap with its missing bit set
     - not read, no collision, its slot is ignored
   * - ``res_ready`` held low
     - results wait in the FIFO, 16 grants are accepted and the 17th waits. Fills are still taken.
   * - ``tap_ready`` held low
     - the skid fills, ``req_ready`` falls, the pipeline freezes and no request is lost
   * - a descriptor write while samples are in flight
     - each quad uses the old or the new entry whole. A quad whose first request is accepted before
       the write's setup phase uses the old entry, one accepted after the write completes uses the
       new one (within the limit on ``clk`` given under APB transfers), and once a quad has used the
       new entry all later quads do. The edge at which the write lands is given under APB transfers.
   * - ``presetn`` while samples are in flight
     - each quad uses the old entry or the all-zero entry whole, and the pipelines run on
   * - a quad with a position missing, for example 0, 2, 3
     - one tap request per request, and a pair with an absent position gives no difference (here the x
       pair)
   * - a quad without position 0
     - the level is the quad's lowest, ``min(min_level, max_level, L)``
   * - a repeated or lower position, for example 0, 1, 1, 2, 3
     - the repeat opens a new quad, giving {0, 1} and {1, 2, 3}
   * - a quad that stays open
     - its samples wait for the next request, which closes it
   * - different ``req_desc`` within a quad
     - the first request's entry and index serve the whole quad


Rules for the neighbours
------------------------

The unit relies on these rules. They hold at the texture processor and the testbench's models obey
them.

1. The front end sends each quad whole, positions 0, 1, 2 and 3 in that order, with one
   ``req_desc``. It may leave idle cycles between requests.
2. The front end takes results in request order, since they carry no tag. It takes results
   without waiting for ``req_ready``. When ``rst_n`` is asserted it discards all requests whose
   results have not been transferred, including those accepted at edges 1 to 3 after ``rst_n``
   falls.
3. The controller returns one grant for each tap request, in tap-request order. It holds a sample
   that misses and all samples behind it. ``gnt_frac_x``, ``gnt_frac_y`` and ``gnt_missing`` are
   copies of the tap request's fields.
4. The controller offers a grant only after all fills of the lines it reads have been accepted. (A
   grant accepted in the same cycle as such a fill still reads the new texels, because the fill goes
   first.)
5. The controller offers a fill that replaces a line only after all grants that read the line's
   old texels have been accepted in an earlier cycle. A grant that was offered but not yet accepted
   still counts. So a tap for the old address that arrives while the line is being replaced must
   wait for the line to be fetched again, and must not read the old texels. If it read them, the
   replacing fill would wait for this tap's grant, which stands in order behind the grant of the
   older sample that needs the fill, so neither could move.
6. The controller is reset whenever ``rst_n`` is asserted. It then marks all lines invalid and drops
   its pending samples, grants and fills, because the unit drops them too and a fill may be lost.
7. The APB master follows the APB protocol, is reset by ``presetn`` and allows any number of wait
   states.
8. ``scan_en`` is low in functional mode, and both resets stay deasserted during scan shift and
   capture.


Resets
------

Each reset pin goes through a synchronizer on its own clock, three flops with asynchronous clear and
two plain flops, so the logic takes each reset synchronously. We number the rising edges of the
synchronizer's clock from the event named.

.. list-table:: Core reset (``rst_n``), edges of ``clk``
   :header-rows: 1
   :widths: 40 60

   * - counted from
     - what happens at that edge
   * - ``rst_n`` falls, edge 2
     - the synchronized core reset falls
   * - ``rst_n`` falls, edge 3
     - the core logic takes the reset. ``req_ready``, ``gnt_ready``, ``fill_ready``, ``tap_valid`` and
       ``res_valid`` are low from here on.
   * - ``rst_n`` rises, edge 5
     - the synchronized core reset reads 1
   * - ``rst_n`` rises, edge 6
     - the logic leaves reset. ``req_ready``, ``gnt_ready`` and ``fill_ready`` rise.
   * - ``rst_n`` rises, edge 7
     - the first cycle after the reset, in which a request, a grant and a fill can each complete
   * - ``rst_n`` rises, edge 17
     - earliest result (a grant accepted at edge 7)
   * - ``rst_n`` rises, edge 28
     - earliest tap request (a lone position 3 accepted at edge 7)

A pulse shorter than a cycle counts the same way, so even the shortest pulse resets the logic at
three edges. At edge 3 after ``rst_n`` falls the unit drops everything it holds: requests, samples,
tap requests in the skid, grants, fills not yet written and results. The reset reaches the ready
flops only at that edge, so requests, grants and fills accepted at edges 1 to 3 after ``rst_n``
falls are dropped with the rest. A fill is written whole or not at all. A fill whose write data were
registered at edge 2 or earlier is written, and one registered at edge 3 or still in the fill skid
is lost. A core reset leaves the texel store, the descriptor table and the APB side as they are. An
APB transfer in progress completes normally, and APB transfers during a core reset complete as
usual, provided ``clk`` runs. The first request after the reset opens a new quad, and all 16 result
entries are free.

.. list-table:: APB reset (``presetn``), edges of ``pclk`` and then ``clk``
   :header-rows: 1
   :widths: 40 60

   * - counted from
     - what happens at that edge
   * - ``presetn`` falls, ``pclk`` edge 2
     - the synchronized APB reset falls
   * - ``presetn`` falls, ``pclk`` edge 3
     - the APB slave takes the reset. ``apb_pready`` is low from here on.
   * - the synchronized APB reset falls, ``clk`` edge 3
     - the descriptor table and the core half of the handshake take the reset. All entries read 0.
       A quad whose first request is accepted at this edge uses the old entry.
   * - ``presetn`` rises, ``pclk`` edge 5
     - the synchronized APB reset reads 1
   * - ``presetn`` rises, ``pclk`` edge 6
     - the slave leaves reset and takes a transfer whose ``apb_psel`` is high
   * - ``presetn`` rises, ``pclk`` edge 7
     - the first cycle after the reset, in which an error transfer can complete
   * - the synchronized APB reset rises, ``clk`` edge 6
     - the table and the core half leave reset, about 6 ns after ``pclk`` edge 5 with ``clk`` at 1 GHz,
       so before ``pclk`` edge 6

A descriptor transfer started after the reset completes through the handshake as usual. One whose
``apb_psel`` is already high while the slave is in reset starts no handshake there. The slave takes
it at edge 6 after ``presetn`` rises, and it then completes with the wait states of a transfer
started at an idle slave, at edge 10 with ``clk`` at 1 GHz. If the core half is still in reset at
edge 6, as with a slow or stopped ``clk``, the transfer waits with ``apb_pready`` low and then
completes. A transfer in progress when ``presetn`` falls either completes by ``pclk`` edge 3 or is
dropped there. Whatever it wrote is cleared with the rest of the table, and the core half cannot
repeat it after the reset, because it stays in reset until the ``pclk`` request flop has been
cleared. A master reset by a pulse shorter than the slave's reset latency abandons its transfer at
once and may start the next one before edge 3. The old handshake then does not complete the new
transfer (see APB transfers above), and an abandoned write is cleared with the table. After any
``presetn`` pulse, however short, all entries read 0 until written. An APB reset leaves the core
pipelines, the texel store and the ``clk`` ports as they are. Quads whose first request reads the
table after it was cleared use the all-zero entry.

Parity log in release 4.0. The log, ``PAR_CONTROL`` (with ``pending``) and the core flag take the
APB reset with the descriptor table, at ``clk`` edge 3 after the synchronized APB reset falls, and
leave it at ``clk`` edge 6 after it rises. Taps in error that would be counted at the edges from 3
after the fall to 5 after the rise are not counted, and a pending injection is dropped.
``irq_parity`` is low from ``pclk`` edge 3 after ``presetn`` falls until a tap in error is counted
with enable set again. This needs three ``clk`` periods to be shorter than two ``pclk`` periods
(``clk`` above 150 MHz with ``pclk`` at 100 MHz). With a slower or stopped ``clk``, ``irq_parity``
can be high again from ``pclk`` edge 6 after ``presetn`` rises until ``clk`` has cleared the flag.
The texel store keeps its words, so an injected or upset word is still in error when it is read
after the reset.

A core reset alone keeps the log, ``PAR_CONTROL`` and ``irq_parity``. The check pipeline takes the
core reset at edge 3 after ``rst_n`` falls. Taps that reach the log by that edge are counted, and
from edge 4 no tap is counted until a grant accepted after the reset is read. A fill whose data are
registered at edge 3 spends a pending injection, although the reset then drops its write.

While either reset is asserted, no port accepts a transfer that depends on logic in reset. The two
resets are independent, and either can be asserted during the other.
