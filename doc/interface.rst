Barwing-XTP interface
=====================

Barwing-XTP takes the samples of the three readers of a TDMR head on three
source-synchronous lanes and the written bits of the center track and both
adjacent tracks on a decision stream. It correlates them, keeps sliding sums
over the last 256 windows, fits each reader's track sensitivities with a
recursive least-squares solver and sends each reader's cross-track offset and
fit quality to the servo controller. This document states what is seen at the
ports and in the registers. The block is built in two configurations,
``barwing_xtp`` with ``LAGS`` = 6 and ``barwing_xtp12`` with ``LAGS`` = 12.
They differ only in the ``ID`` value and the range of ``TEMPLATE`` (see
Registers), and everything else stated here applies to both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz, running whenever any reset is released
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rd0_clk``, ``rd1_clk``, ``rd2_clk``
     - in
     - 1
     -
     - forwarded lane clocks, 500 to 800 MHz, stopped low while ``afe_run`` is low
   * - ``rd0_data``, ``rd1_data``, ``rd2_data``
     - in
     - 16
     - ``rdN_clk``, both edges
     - two 8-bit samples per clock edge
   * - ``rd0_rst_n``, ``rd1_rst_n``, ``rd2_rst_n``
     - in
     - 1
     - async
     - lane resets, active low
   * - ``afe_run``
     - out
     - 1
     - ``core_clk``
     - run request to the AFE, a registered level
   * - ``det_data``
     - in
     - 16
     - ``core_clk``
     - decision words and configuration packets
   * - ``det_valid``
     - in
     - 1
     - ``core_clk``
     - ``det_data`` is offered
   * - ``det_ready``
     - out
     - 1
     - ``core_clk``
     - a word is taken when ``det_valid`` and ``det_ready`` are both high at a rising edge
   * - ``srv_data``
     - out
     - 32
     - ``core_clk``
     - estimates, register read responses and status words
   * - ``srv_valid``
     - out
     - 1
     - ``core_clk``
     - ``srv_data`` is offered
   * - ``srv_ready``
     - in
     - 1
     - ``core_clk``
     - the servo controller takes the word
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, low in functional operation
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, low in functional operation
   * - ``scan_in``
     - in
     - 11
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 11
     - per chain
     - scan chain outputs

Both handshakes follow the usual valid/ready rules. ``srv_data`` is held and
``srv_valid`` stays high until the word is taken. ``det_ready`` never depends
on ``det_valid``, ``det_data`` or ``srv_ready`` in the same cycle.

Reader lanes
------------

Each lane carries 16 bits on each edge of its forwarded clock. The bits are
center-aligned, valid from 210 ps before to 210 ps after each edge. A lane
word is four samples, taken on one rising edge and the falling edge that
follows it:

.. list-table::
   :header-rows: 1

   * - sample
     - taken from
   * - 0
     - ``rdN_data[7:0]`` at the rising edge
   * - 1
     - ``rdN_data[15:8]`` at the rising edge
   * - 2
     - ``rdN_data[7:0]`` at the falling edge
   * - 3
     - ``rdN_data[15:8]`` at the falling edge

Samples are 8-bit two's complement. The word taken at the n-th rising edge
after a start is lane word n, counting from 0. A word is written into the
lane's FIFO at the rising edge that follows it, so the last word before a
clock stop is not delivered. A step is lane word n of all
three readers, 12 samples.

AFE contract
~~~~~~~~~~~~

The AFE starts and stops the three lane clocks on ``afe_run``:

* While ``afe_run`` is low, the lane clocks are stopped low, except within the
  first 32 ``core_clk`` cycles after ``afe_run`` falls (the stop time).
* After ``afe_run`` rises, the AFE waits at least 8 and at most 1024
  ``core_clk`` cycles and then starts the three clocks together. The first
  edge of each clock is a rising edge. The lanes' phases differ by less than
  one lane clock period.
* A zone change is a stop followed by a new start, at any rate from 500 to
  800 MHz.
* While ``afe_run`` is high the AFE may pause the three clocks together, low.
  A decision word that waits 4096 cycles for its step then ends running with
  ``STEP_TIMEOUT``.

The block holds ``afe_run`` low for at least 64 ``core_clk`` cycles between a
stop and the next start. A rising or falling lane clock edge while
``afe_run`` is low and has been low for more than 32 ``core_clk`` cycles sets
the lane's ``BAD_START`` status bit. This check is for a clock that runs when
it must not, so an edge within 3 ``core_clk`` cycles of ``afe_run`` rising,
or 33 to 34 cycles after it falls, may go unreported.

While ``afe_run`` is low every lane's capture, word assembly and FIFO are
held clear. Words left in a FIFO at a stop are discarded, so lane word 0 of
every reader is step 0 of the next run.

Decision stream
---------------

Each 16-bit word on ``det_data`` is either a decision word or part of a
configuration packet.

.. list-table::
   :header-rows: 1

   * - bits
     - decision word (bit 15 = 0)
   * - 15
     - 0
   * - 14:12
     - ignored
   * - 11:8
     - written bits of track +1, bit 8 + j for sample j
   * - 7:4
     - written bits of track 0, bit 4 + j for sample j
   * - 3:0
     - written bits of track -1, bit j for sample j

A written bit of 1 weights its sample by +1 and a bit of 0 by -1. The k-th
decision word after a start carries the written bits of step k.

.. list-table::
   :header-rows: 1

   * - bits
     - packet header (bit 15 = 1)
   * - 15
     - 1
   * - 14
     - 0 for a register write, 1 for a register read
   * - 13:8
     - ignored
   * - 7:0
     - register address

A write header is followed by exactly one data word, which is taken as data
whatever its bit 15. A read header stands alone and produces one read
response. Words are processed in stream order, one a cycle at most, so a read
after a write to the same register returns the written value, and a write
applies to every decision word that follows it in the stream. A read also
sees ``RUNNING`` and ``WINDOWS`` as left by the words ahead of it. A window
ends, and is counted, when its last decision word is consumed.

Running and not running
~~~~~~~~~~~~~~~~~~~~~~~

The block is running from a start command until a stop command or an error.
While running, each decision word waits until its step has arrived from the
lanes, and is then consumed with it. While not running, decision words are
taken and discarded at one a cycle, so configuration packets always get
through. A start or stop command waits at the head of the stream until every
window that ended before it has produced its estimate, at most 400
``core_clk`` cycles, and ``det_ready`` may fall meanwhile. ``afe_run`` falls
as soon as the command reaches the head, so that no step is written while it
waits.

A start command (``CTRL.START``):

#. clears the aligner, the bit histories, the correlators, the sliding sums
   and every reader's solver state (theta = 0, P = 4.0 I);
#. drops ``afe_run`` if it is high;
#. raises ``afe_run`` once it has been low for 64 cycles and no lane reset is
   asserted. ``afe_run`` can still rise in the 3 cycles after a lane reset is
   asserted, and the run then ends as an error.

The first decision word after the start command is decision word 0, and pairs
with step 0. A start while running restarts, without a status word. A start
taken while a lane reset is asserted is not an error: ``afe_run`` stays low
until every lane reset is released, and packets are processed meanwhile. The
first decision word waits for step 0, untimed while ``afe_run`` is low, and
holds the words behind it. A stop command (``CTRL.STOP``) drops ``afe_run``
and ends running. When a start and an error meet in one cycle, the start
wins: the cause bit is set, but ``ERROR`` is not and no status word is sent.
When a stop and an error meet in one cycle, ``ERROR`` and the cause bit are
set and one status word is sent.

Running also ends, with ``afe_run`` dropped and a status word sent, on any of
these errors:

.. list-table::
   :header-rows: 1

   * - error
     - status bit
   * - a lane reset is asserted while ``afe_run`` is high
     - ``LANE_RESET[N]``
   * - a lane writes into a full FIFO (the word is lost)
     - ``FIFO_OVERFLOW[N]``
   * - a step arrives while the aligner holds 512 unconsumed steps (the step
       is dropped; a step that arrives in the cycle in which the 512th is
       consumed may be dropped too)
     - ``OVERRUN``
   * - a decision word waits 4096 cycles for its step, counted while
       ``afe_run`` is high
     - ``STEP_TIMEOUT``

A window whose last decision word was consumed before the error still gives
its estimate. Steps of a window that did not end are discarded.

Detector latency
~~~~~~~~~~~~~~~~

The aligner holds up to 512 steps of each reader, so decision word k may come
up to 512 steps after step k has arrived. Decision word k may also come before
step k; it then waits. With the aligner holding a backlog and a decision word
offered every cycle, one step, 12 samples, is consumed every cycle. The lanes
deliver at most 0.8 steps a cycle, so no sample is dropped at full lane rate.
When a step arrives while the aligner holds 511 steps, the decision word at
the head may wait one more cycle, and its window's estimate then comes a
cycle later.

Registers
---------

Registers are 16 bits wide. Reserved bits read 0 and writes to them are
ignored. An address not listed reads 0, and writes to it are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x7B00 + ``LAGS``
     - 0x7B in 15:8, ``LAGS`` in 7:0
   * - 0x01
     - ``CTRL``
     - WO
     - 0
     - commands, read as 0
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - run state and sticky error bits
   * - 0x03
     - ``LAMBDA``
     - RW
     - 4
     - 3:0 forgetting shift m; 0 is taken as 1
   * - 0x04
     - ``EST_DROPS``
     - RO
     - 0
     - estimates dropped, saturating at 0xFFFF
   * - 0x05
     - ``RSP_DROPS``
     - RO
     - 0
     - read responses and status words dropped, saturating at 0xFFFF
   * - 0x06
     - ``WINDOWS``
     - RO
     - 0
     - windows ended since the last start, modulo 65536
   * - 0x08
     - ``READER_MASK``
     - RW
     - 0
     - 2:0 reader N's estimates withheld while bit N is 1, from release 1.2
   * - 0x10 + k
     - ``TEMPLATE[k]``
     - RW
     - 16
     - 7:0 template coefficient g[k], signed, for k < ``LAGS``

.. list-table:: ``CTRL``
   :header-rows: 1

   * - bit
     - name
     - a write of 1
   * - 0
     - ``START``
     - starts or restarts
   * - 1
     - ``STOP``
     - stops; ``START`` wins when both are set
   * - 2
     - ``CLEAR``
     - clears the sticky bits of ``STATUS``, ``EST_DROPS`` and ``RSP_DROPS``

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``RUNNING``
     - the block is running
   * - 1
     - ``AFE_RUN``
     - level of ``afe_run``
   * - 2
     - ``ERROR``
     - sticky, running ended on an error
   * - 5:3
     - ``LANE_RESET``
     - sticky, lane N's reset was asserted (bit 3 + N)
   * - 8:6
     - ``FIFO_OVERFLOW``
     - sticky, lane N wrote into a full FIFO
   * - 9
     - ``OVERRUN``
     - sticky, the aligner dropped a step
   * - 12:10
     - ``BAD_START``
     - sticky, lane N's clock ran while it had to be stopped
   * - 13
     - ``STEP_TIMEOUT``
     - sticky, a decision word waited 4096 cycles for its step

.. list-table:: Registers that depend on the configuration
   :header-rows: 1

   * - configuration
     - ``LAGS``
     - ``ID``
     - ``TEMPLATE`` addresses
     - first unlisted address above ``TEMPLATE``
   * - ``barwing_xtp``
     - 6
     - 0x7B06
     - 0x10 to 0x15
     - 0x16
   * - ``barwing_xtp12``
     - 12
     - 0x7B0C
     - 0x10 to 0x1B
     - 0x1C

``LAMBDA`` and ``TEMPLATE`` are read by the datapath at the end of each window:
the values written by packets ahead of the window's last decision word are
used for that window's projections and turn.

Reader mask
~~~~~~~~~~~

``READER_MASK`` exists from release 1.2. In earlier releases address 0x08 is
not listed, so it reads 0 and writes to it are ignored.

While bit N of ``READER_MASK`` is 1, the estimates of reader N are withheld.
A withheld estimate is not written into the output FIFO, takes no room there
and is not counted in ``EST_DROPS``. The reader's solver turn runs as in any
other window, so theta and P are updated in every window, masked or not, and
``WINDOWS`` counts every window.

The mask is read at the end of each window in the same way as ``LAMBDA`` and
``TEMPLATE``. The value written by packets ahead of window w's last decision
word decides whether the estimate of window w is sent. A write that follows
that word applies only to windows that end after it.

.. list-table:: ``READER_MASK`` across commands and resets
   :header-rows: 1

   * - event
     - ``READER_MASK``
   * - core reset
     - 0
   * - ``START``, ``STOP`` or ``CLEAR``
     - unchanged
   * - running ended by an error
     - unchanged
   * - lane reset
     - unchanged

The estimate of a window that ended before a stop or an error is sent or
withheld by the mask value that applied to that window.

Servo stream
------------

Each word on ``srv_data`` carries its type in bits 31:30.

.. list-table::
   :header-rows: 1

   * - type
     - word
   * - estimate (00)
     - ``{2'b00, reader[1:0], offset[15:0], quality[11:0]}``
   * - read response (01)
     - ``{2'b01, 6'b0, address[7:0], data[15:0]}``
   * - status word (10)
     - ``{2'b10, 14'b0, STATUS[15:0]}``

The offset is signed with 12 fraction bits, in track pitches. The quality is
unsigned with 11 fraction bits.

The output FIFO holds eight words. Estimates may fill at most six of them:
an estimate is written when fewer than six words are held, and is otherwise
dropped and counted in ``EST_DROPS``. An estimate withheld by
``READER_MASK`` is neither written nor counted. A read response or status word is
written when fewer than eight words are held, counting an estimate written
in the same cycle, and is otherwise dropped and counted in ``RSP_DROPS``.
When an estimate and a read response are ready in the same cycle, the
estimate is written first. A status word is sent each time running ends. It
carries ``STATUS`` as it stands in the cycle after running ended
(``RUNNING`` and ``AFE_RUN`` both 0), and it waits for the first cycle without a read response, and a later status word
replaces one still waiting. Estimates leave in window order and read
responses in stream order; the order between the two kinds is free. With the
stream and the output FIFO empty, a read response is offered 3 cycles after
its header is taken.
``det_ready`` never depends on room in the output FIFO.

Estimates
---------

The arithmetic below is exact. ``>>>`` is an arithmetic shift right (the floor
of a division by a power of two), ``sat_w(v)`` clamps ``v`` to the ``w``-bit
two's complement range, and every sum is formed exactly before it is clamped.

Correlation
~~~~~~~~~~~

Let ``s_r[n]`` be sample n of reader r since the start (sample j of step k is
n = 4k + j), with a sample of -128 taken as -127. Let ``b_t[n]`` be the
written bit of track t for sample n as ±1, and -1 for n < 0. Window w covers
steps 64w to 64w + 63. For each reader r, track t in {-1, 0, +1} and lag l in
0 to ``LAGS`` - 1:

``c[r][t][l](w) = sum over the 256 samples n of window w of s_r[n] * b_t[n - l]``

which fits 16 bits signed (at most 256 × 127 = 32512 in magnitude).

Sliding sums and projections
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``S[r][t][l](w)`` is the sum of ``c[r][t][l]`` over windows max(0, w - 255)
to w, which fits 24 bits signed. The projection, with the template g latched
at the end of window w, is

``z[r][t](w) = sum over l of g[l] * S[r][t][l](w)``

and the observation handed to the solver is ``y[r][t](w) = sat24(z >>> 10)``.
With ``LAGS`` = 6, z >>> 10 always fits 24 bits. With ``LAGS`` = 12 it can
exceed them when the template and the sliding sums of every lag are large
together, and y is then clamped.

Solver
~~~~~~

Each reader r holds theta (three 24-bit words, in units of y) and P (six
24-bit words P00, P01, P02, P11, P12, P22, with 20 fraction bits, P10 = P01
and so on). A start sets theta to 0 and P to 4.0 I (P00 = P11 = P22 =
0x400000, the rest 0). After window w ends, reader r = w mod 3 runs a turn
with m latched at the end of window w and ``LAM = 2^20 - 2^(20 - m)``.

The turn runs three updates, for t = -1, 0 and +1 in that order, each with
regressor phi = (1, t, t^2) and observation y = y[r][t](w), on theta and P as
left by the update before:

#. ``e = sat24(y - (theta0 + t*theta1 + t^2*theta2))``
#. ``Pphi_i = sat24(sum over j of phi_j * P_ij)`` for i = 0, 1, 2
#. ``den = LAM + sum over i of phi_i * Pphi_i``, and ``den = 2^19`` if it is
   smaller
#. ``(r1, n) = recip(den)``
#. ``k_i = sat24((Pphi_i * r1) >>> (n - 4))``
#. ``theta_i = sat24(theta_i + ((k_i * e) >>> 20))``
#. for i <= j: ``Q = sat24(P_ij - ((k_i * Pphi_j) >>> 20))``, then
   ``P_ij = sat24(Q + (Q >>> m) + (Q >>> 2m))``

The turn also sums ``E = e^2`` and ``Y = y^2`` over its three updates, exactly.

``recip(x)``, for an integer x >= 1: n is the position of x's leading one
(floor of log2 x); ``xn = x >> (n - 23)`` if n >= 23, else ``x << (23 - n)``;
``i = (xn >> 15) & 255``; ``r0 = floor(2^25 / (512 + 2i + 1))``;
``a = (xn * r0) >> 23``; ``r1 = (r0 * (2^17 - a)) >> 16``. It returns
(r1, n), where 1/x is close to r1 × 2^-(n + 16).

Offset, 12 fraction bits: 0 if theta2 is 0; otherwise
``(r1, n) = recip(|theta2|)``, ``u = (theta1 * r1) >>> (n + 5)``, and the
offset is ``sat16(-u)`` if theta2 > 0, else ``sat16(u)``.

Quality, 11 fraction bits: 4095 if Y is 0 or E >= 2Y; otherwise
``(r1, n) = recip(Y)``, ``Es = E >> (n - 23)`` if n >= 23, else
``E << (23 - n)``, and the quality is ``min(4095, (Es * r1) >> 28)``.

The estimate word carries reader r, the offset and the quality. Every turn
takes the same number of cycles, at most 192, and each estimate is ready at
most 250 cycles after the last decision word of its window is consumed.

Resets
------

Each reset is asserted asynchronously, at any time and in any phase of any
clock, and must stay asserted for at least 8 ``core_clk`` cycles, with
``core_clk`` running. The lane clocks need not run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``core_rst_n``
     - ``det_ready`` and ``srv_valid`` fall within a gate delay and stay low
       until after the release. ``afe_run`` falls within 4 cycles, which holds
       every lane clear. Every register, status bit, counter, the aligner, the
       output FIFO and every solver state return to their reset values; the
       block is not running. ``det_ready`` rises within 4 cycles of the
       release.
   * - ``rdN_rst_n``
     - Lane N's write side is held clear while the reset is asserted, and
       ``LANE_RESET[N]`` is set while the reset is asserted. If ``afe_run``
       is high, running ends as for any error, with a status word. A start
       raises ``afe_run`` only once every lane reset is released;
       ``afe_run`` can still rise in the 3 cycles after a lane reset is
       asserted, and the run then ends as an error. The other lanes and the
       decision and servo ports carry on.

No port takes a transfer while the logic behind it is in reset: a lane
writes no word while its reset or ``afe_run`` holds it clear, and
``det_ready`` and ``srv_valid`` are low throughout a core reset. A transfer
offered in the first cycle after ``det_ready`` rises again is taken.

Scan
----

With ``scan_mode`` and ``scan_en`` high, every clock runs at 10 ns and each of
the 11 chains shifts from ``scan_in[i]`` to ``scan_out[i]`` on its own
domain's clock. Chains 0 to 7 are on ``core_clk``, and chains 8, 9 and 10 on
``rd0_clk``, ``rd1_clk`` and ``rd2_clk``. Each lane chain starts with the
lane's falling-edge capture flops, which shift on the falling edge, and goes
on through its rising-edge flops. The reset pins are held static while the
chains shift: with ``scan_mode`` high each lane reset pin clears its lane's
control flops, which are on no chain, directly. With ``scan_mode`` high the reset
synchronizers pass the reset pins straight through, and the port gates of
``det_ready`` and ``srv_valid`` are open, so that no path runs from a reset
pin to an output while shifting. A core reset in test mode therefore clears
``det_ready`` and ``srv_valid`` at the next ``core_clk`` edge rather than
within a gate delay. In functional operation both are held low and
``scan_out`` is undefined. Every scan flop drives its chain from QN, so a chain with an odd
number of flops inverts; the length of each chain and whether it inverts
are given for each release in "Barwing-XTP integration notes", Section
Scan, since they follow the placement (in release 1.1 chains 1 and 5
invert, in release 1.0 chains 2 and 5).
