Narcissus-DCG interface
=======================

Narcissus-DCG takes 16 polyphase samples per ``clk`` cycle from the
interpolator and drives the 832 switch-code bits of a 16 GS/s segmented DAC.
This page gives what you see at the ports and in the registers, to the cycle.
The reference model (``model/dcg_model.py``) implements exactly these rules,
and the testbench compares every code bit in every cycle and every APB read
against it.

Cycle numbering
---------------

``clk`` cycle ``n`` is the interval that ends at rising edge ``n + 1``.
A value presented in cycle ``n`` is captured at edge ``n + 1``.
A register that captures at edge ``e`` shows its new value in cycle ``e``.
``pclk`` cycles are numbered the same way, on ``pclk`` edges.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     -
     - east
     - compute clock, 1.0 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - north
     - reset of the ``clk`` domain, active low
   * - ``sample_valid``
     - 1
     - in
     - ``clk``
     - west
     - the vector on ``sample_data`` is valid
   * - ``sample_data``
     - 256
     - in
     - ``clk``
     - west
     - phase ``p`` in bits ``16p+15:16p``, two's complement
   * - ``error_valid``
     - 1
     - in
     - ``clk``
     - north
     - the vector on ``error_sign`` is valid
   * - ``error_sign``
     - 16
     - in
     - ``clk``
     - north
     - bit ``i`` is 1 when the DAC's output of phase ``i`` is below its ideal
       value
   * - ``code``
     - 832
     - out
     - ``clk``
     - east
     - switch pairs in the DAC's segment order
   * - ``code_valid``
     - 1
     - out
     - ``clk``
     - east
     - ``code`` carries a valid vector
   * - ``pclk``
     - 1
     - in
     -
     - north
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - async
     - north
     - reset of the ``pclk`` domain, active low
   * - ``psel``, ``penable``, ``pwrite``
     - 1
     - in
     - ``pclk``
     - north
     - APB4 control
   * - ``paddr``
     - 12
     - in
     - ``pclk``
     - north
     - byte address
   * - ``pwdata``
     - 32
     - in
     - ``pclk``
     - north
     - write data
   * - ``pstrb``
     - 4
     - in
     - ``pclk``
     - north
     - byte strobes of a write
   * - ``pprot``
     - 3
     - in
     - ``pclk``
     - north
     - accepted and ignored
   * - ``prdata``
     - 32
     - out
     - ``pclk``
     - north
     - read data, defined in the last cycle of a read
   * - ``pready``
     - 1
     - out
     - ``pclk``
     - north
     - ends the access phase
   * - ``pslverr``
     - 1
     - out
     - ``pclk``
     - north
     - error response, defined in the last cycle of a transfer
   * - ``scan_enable``
     - 1
     - in
     - static in ``func``
     - south
     - shift enable, 0 in ``func``
   * - ``test_mode``
     - 1
     - in
     - static in ``func``
     - south
     - 0 in ``func``
   * - ``scan_in``
     - 9
     - in
     - ``clk``, ``pclk`` in ``shift``
     - south
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - 9
     - out
     - ``clk``, ``pclk`` in ``shift``
     - south
     - as ``scan_in``

``code`` bit ``((cell x 16) + phase) x 2 + leg`` belongs to cell ``cell`` of
phase ``phase``.
Cells 0 to 10 are the binary cells from the LSB up, and cells 11 to 25 are the
unary segments 0 to 14.
Leg 0 is the positive switch of the pair.
Bit 0 is at the south end of the east edge.

Sample path
-----------

Each phase ``p`` of vector ``n`` has the window samples at stream offsets
``k = t - 1`` for taps ``t = 0`` to ``TAPS - 1``, so that the stream position
``16n + p + k`` falls into vector ``n - 1``, ``n`` or ``n + 1``.
A window sample of an invalid vector counts as zero.

The mix-mode mask ``MIX`` and the return-to-zero mask ``RTZ`` travel with each
vector.
A vector uses the values that the ``clk``-side copies hold in the cycle in
which the vector is presented.
Every sample of a window is decoded with the mask bits of its own phase, taken
from the masks of its own vector.
A later mask write therefore never changes a vector that is already inside.

A sample ``x`` has sign ``s`` and magnitude ``m = |x|``, with ``m = 32767`` for
``x = -32768``.
Unary segment ``u`` (0 to 14) is on when ``u < m[14:11]``.
The binary group (segment 15) is on when ``m[10:0]`` is not zero.
A sample of a phase whose ``RTZ`` bit is set has every segment off.
A sample of a phase whose ``MIX`` bit is set has its sign inverted, so its
polarity is ``s xor MIX[phase]``.

With ``c[t][g]`` the 12-bit two's complement coefficient of tap ``t`` and
segment ``g``, tap ``t`` gives ``T[t] = (-1)^(polarity) x (sum of c[t][g] over
the segments that are on)``.
The own phase's polarity ``P`` is -1 when ``MIX[p]`` is set, else +1.
The corrected sample is
``y = sat16(floor((16 x + P x (T[0] + ... + T[TAPS-1]) + 8) / 16))``,
where ``x`` is the phase's own sample (``k = 0``) and ``sat16`` clips to
-32768 and 32767.

The encoder splits ``y`` into cells in the same way as the decoder: binary
cell ``i`` is on when bit ``i`` of ``|y|`` is set, and unary cell ``u`` is on
when ``u < |y|[14:11]``, with ``|-32768| = 32767``.
A cell that is on drives its pair to (leg 0, leg 1) = (1, 0) when ``y`` is
positive or zero and to (0, 1) when ``y`` is negative.
A cell that is off drives (0, 0).
On a phase whose ``MIX`` bit is set the two legs of every pair are swapped.
On a phase whose ``RTZ`` bit is set every pair is (0, 0).
When the phase's own sample is invalid every pair is (0, 0), whatever the
window holds.

The codes of the vector presented in cycle ``n`` appear on ``code`` in cycle
``n + 8``, with ``code_valid`` equal to that vector's ``sample_valid``.
The latency is 8 cycles and does not depend on the configuration.

Coefficients are read from the tap table in cycle ``n + 3`` for the vector
presented in cycle ``n``.
A table entry written at edge ``w`` is therefore used first by the vector
presented in cycle ``w - 3``, and a vector that reads the entry in the cycle of
the write gets the old value.

Adaptation
----------

The error vector presented in cycle ``n`` is paired with the samples presented
in cycle ``n - D``, where ``D`` is the ``DELAY`` field.
For tap ``t`` (offset ``k = t - 1``) the tile of phase ``q`` takes the error
sign at stream position ``16n + q - k``, which falls into error vector
``n - 1``, ``n`` or ``n + 1``.
The regressor of tap ``t`` and segment ``g`` is

``r = -sign(e) x sign(phi)``

where ``sign(e)`` is -1 when the error sign bit is 1, and ``phi`` is segment
``g`` of sample ``(n - D, q)``.
``sign(phi)`` is 0 when the segment is off and otherwise the sample's polarity
after its phase's ``MIX`` bit (+1 for polarity 0).
``r`` is 0 when any of these holds:

* sample ``(n - D, q)`` is not in the history (below);
* the error vector that supplied the sign is invalid;
* phase ``(q - k) mod 16`` has its ``RTZ`` bit set in the masks of vector
  ``n - D``.

Each vector carries an adaptation bit ``A``, the ``ADAPT`` field as the
``clk``-side copy holds it in the cycle in which the vector is presented.
A sample of vector ``m`` is in the history for error vector ``n`` when vector
``m`` is valid, every vector from ``m`` to ``n`` carries ``A = 1``, and no
``clk`` reset has acted since ``m`` was presented.
A vector with ``A = 0`` therefore clears the whole history.
A cycle whose vector is lost in a reset carries ``A = 0``.

The 16 tiles' regressors of tap ``t`` and segment ``g`` are added into
``sum`` (-16 to 16).
For the error vector presented in cycle ``n``, accumulator ``acc[t][g]``
(20-bit two's complement) takes ``sat20(acc + (sum << STEP))`` at edge
``n + 9``, where ``STEP`` is the value that the ``clk``-side copy holds in
cycle ``n + 7`` and ``sat20`` clips to -524288 and 524287.
``DELAY`` is taken from the ``clk``-side copy in cycle ``n + 3``.
The sum is added only when its vector still carries ``A = 1`` at the
accumulators.
A reset of the top clears the ``A`` of every vector inside the top, so a
vector that meets a reset anywhere between its port register and the
accumulators changes no accumulator, and a vector with ``A = 0`` freezes them
all.

Refresh
-------

The coefficient of entry ``i = 16 t + g`` is ``acc[t][g][19:8]``.
The refresh sequencer keeps an index ``idx`` and a count ``left``.
At each ``clk`` edge ``e`` it issues entry ``idx`` when the vector whose
update lands at ``e`` carries ``A = 1`` or when ``left`` is not zero.
An issue reads the accumulator as it was before ``e`` and advances ``idx``,
which wraps from ``16 TAPS - 1`` to 0.
``left`` is set to ``16 TAPS`` at an edge where that vector carries ``A = 1``
or where an APB write to an accumulator takes effect, and otherwise drops by
one at each issue.
An entry issued at edge ``e`` is written into every tile's table at edge
``e + 2``.

After adaptation stops, and after every APB write to an accumulator, the
sequencer therefore makes exactly one more pass over all entries, each read
after the last update, and then stops.
Once that pass has landed, every table equals its accumulators.

Register map
------------

The register file is an APB4 slave on ``pclk``.
Registers are 32 bits wide, at word addresses, and reserved bits read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - read and write
     - 0
     - ``ADAPT`` [0], ``STEP`` [6:4], ``DELAY`` [12:8]
   * - 0x004
     - ``MIX``
     - read and write
     - 0
     - mix-mode mask, bit ``p`` for phase ``p`` [15:0]
   * - 0x008
     - ``RTZ``
     - read and write
     - 0
     - return-to-zero mask, bit ``p`` for phase ``p`` [15:0]
   * - 0x00C
     - ``PARAMS``
     - read only
     - ``TAPS``
     - ``TAPS`` [3:0]
   * - 0x400 + 4i
     - ``ACC[i]``
     - read and write
     - 0
     - accumulator of entry ``i = 16 t + g``, ``i < 16 TAPS``, bits [19:0],
       read sign-extended to 32 bits

Writes follow ``pstrb`` byte by byte.
A write to ``ACC[i]`` takes bits [19:16] from byte 2, so byte 3 has no
effect.
An accumulator write takes effect whatever its byte strobes.
A read of ``CONTROL``, ``MIX``, ``RTZ`` or ``PARAMS`` ends with no wait state.
A write to ``PARAMS`` and any access to an address outside the map ends with
no wait state and ``pslverr`` = 1, has no effect, and reads 0.
An address with ``paddr[1:0]`` not zero is outside the map.
``pprot`` is ignored.

Transfers to the ``clk`` side
-----------------------------

A write to ``CONTROL``, ``MIX`` or ``RTZ`` and every access to ``ACC[i]`` go
through a request and acknowledge handshake to the ``clk`` side.
The ``pclk`` period must be at least seven ``clk`` periods.
Let ``P1`` be the ``pclk`` edge that ends the transfer's setup phase.
A configuration write updates the ``pclk`` register at ``P1``.
Let ``c1`` be the first ``clk`` edge after ``P1``.
The ``clk`` side acts at edge ``c4 = c1 + 3``:

* a configuration write loads all three ``clk``-side copies from the ``pclk``
  registers;
* an accumulator write replaces the strobed bytes of ``acc[t][g]`` and keeps
  the others as they were before ``c4``, and an update that lands at the same
  edge is lost for that accumulator;
* an accumulator read takes ``acc[t][g]`` as it was before ``c4``, so a read in
  the cycle of an update returns the value before the update.

Let ``Q1`` be the first ``pclk`` edge after ``c4``.
The transfer ends at ``Q3 = Q1 + 2`` with ``pready`` = 1 in the cycle before
it.
The figure assumes that no ``clk`` edge coincides with a ``pclk`` edge.
In silicon a near coincidence can add one cycle on either side, so software
must never count on the exact figure.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to ``ACC[i]`` at the edge at which an update writes it
     - the APB value is kept and that update is lost
   * - APB read of ``ACC[i]`` at the edge at which an update writes it
     - the value before the update is returned
   * - refresh of an entry that APB has just written
     - every entry issued after the write's edge carries the written value
   * - tap-table write in the cycle in which the datapath reads the entry
     - the datapath gets the old value, and the next vector gets the new one
   * - mask or ``CONTROL`` write during traffic
     - vectors presented in cycle ``c4`` and later use the new value
       (``STEP`` and ``DELAY`` follow the cycles given above)
   * - configuration write during a ``clk`` reset
     - completes normally and is kept through the reset
   * - accumulator access during a ``clk`` reset, that is with the top in
       reset at ``c4`` (edges ``r + 2`` to ``h + 1``)
     - no effect, ends with ``pslverr`` = 1, and a read returns 0
   * - accumulator access pending when a ``clk`` reset begins
     - no effect, ends with ``pslverr`` = 1, since the access is judged at
       ``c4`` against the top's reset as it stands then
   * - two APB transfers
     - APB allows one at a time, so none can meet

Resets
------

``rst_n`` and ``presetn`` are taken at the rising edges of their own clocks
through two-stage synchronizers, so both their assertion and their release
act with a delay.
Hold each one low for at least one rising edge of its clock.

When ``rst_n`` is low at ``clk`` edge ``r`` (and high before), the ``clk``
logic of the top is in reset at edges ``r + 2`` onwards, and the tiles at
edges ``r + 3`` onwards.
When ``rst_n`` is high again at edge ``h``, the top leaves reset at edge
``h + 2`` and the tiles at ``h + 3``.
The first vector taken after ``rst_n`` rises is the one captured at the third
``clk`` edge after the rise, and the same holds for ``error_valid``.
In reset the sample and error ports take nothing, every code pair is (0, 0),
``code_valid`` is 0, and the accumulators, tap tables, refresh sequencer and
history are cleared.
A vector is lost when a register that holds it is reset.
The top takes the tiles' output registers as they stand, so after a reset of
one edge (top at ``r + 2``, tiles at ``r + 3``) the vector that the tiles held
at ``r + 2`` still shows its code, with ``code_valid`` equal to its
``sample_valid``, in cycle ``r + 3``, while its regressors
change no accumulator because the top's reset has cleared its ``A``.
A reset of ``clk`` alone keeps the configuration, because the ``clk``-side
copies and the ``clk`` end of the handshake are reset from ``presetn``.
The first vectors after it use the programmed masks.

When ``presetn`` is low at ``pclk`` edge ``r``, the ``pclk`` registers are in
reset at edges ``r + 2`` onwards, and the ``clk``-side copies from the third
``clk`` edge after ``pclk`` edge ``r + 1``.
When ``presetn`` is high again at ``pclk`` edge ``h``, the ``pclk`` registers
leave reset at edge ``h + 2`` and the ``clk``-side copies at the third ``clk``
edge after ``pclk`` edge ``h + 1``.
The ``clk`` end of the handshake leaves reset with the copies or later: it
stays in reset until its synchronized request toggle shows the register
file's reset value, so neither end takes a toggle from before the reset as a
new request or acknowledge.
The first APB transfer accepted after ``presetn`` rises is the one whose
setup phase ends at the third ``pclk`` edge after the rise.
Start no transfer before then, since an earlier one ends with ``pslverr`` = 0
and has no effect.
A reset of ``pclk`` alone returns ``CONTROL``, ``MIX`` and ``RTZ`` and their
copies to 0, which disables adaptation, and keeps the accumulators.
A transfer in progress when ``presetn`` falls is abandoned, and its
``clk``-side action may or may not take place.

At power-up, hold ``rst_n`` low until ``presetn`` has been low for three
``pclk`` edges and ``clk`` has made three more edges.
The ``clk`` end of the handshake is reset only from ``presetn``, so that it
stays alive through a ``clk`` reset, and before its own reset has arrived its
state is unknown and could write one accumulator.

Idle
----

Idle means that samples are invalid, adaptation is stopped and the clock is
running.
In idle every code pair is (0, 0) and ``code_valid`` is 0.
The root clock gates close in idle, which changes none of the rules above.
