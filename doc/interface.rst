Ugento-LSYNC interface
======================

This is what you see at the ports and registers of ``lsync_top`` and of its lane
partition ``lsync_lane``. Every rule that a testbench needs to check the block is
stated here once. Cycle numbers count rising edges of clk_dev. A signal
"sampled at edge E" is the value that a register clocked by that edge captures,
and an output "after edge E" is driven by a register that changed at edge E.

Link and framing
----------------

Each lane carries one converter with one octet a frame and 32 frames a
multiframe (L=1, M=1, F=1, K=32, N=N'=8, S=1, CS=0, CF=0, HD=0), scrambled,
JESD204B subclass 1. The PHY delivers two 8b/10b-decoded octets a clk_dev cycle
on ``laneN_data``. The earlier octet is in bits 7:0 (slot 0), the later one in
bits 15:8 (slot 1). ``laneN_k[i]`` marks slot i as a control character and
``laneN_err[i]`` marks a code or disparity error in slot i.

The control characters are identified by their 8-bit value with the K flag set:

========  =======  ======
Symbol    Code     Value
========  =======  ======
/K/       K28.5    0xBC
/R/       K28.0    0x1C
/A/       K28.3    0x7C
/Q/       K28.4    0x9C
/F/       K28.7    0xFC
========  =======  ======

Alignment events
~~~~~~~~~~~~~~~~

E_s is the edge at which the ``sysref`` input register captures 1 for an
aligning SYSREF edge (see `SYSREF`_). Transmit and receive multiframe boundaries
are the edges B_j = E_s + 16 j, where j is the multiframe number since that
alignment. The transmitter must align its own multiframe counter to the same
SYSREF edge so that, at zero link delay, octets 0 and 1 of multiframe j are
captured by the lane's input register at edge B_j.

The link delay D of a lane is counted in octets. Octet o (0 to 31) of transmit
multiframe j is captured at edge B_j + floor((o + D) / 2), in slot
(o + D) mod 2. With D of 44 octets (22 cycles) or less every sample reaches the
delay buffer in time.

The delay buffer writes and reads samples in groups of four, the octets 4q to
4q+3 of a multiframe (q = 0 to 7), so the four samples of a group are late or
in time together. Group q of multiframe j is late when its last octet (4q+3) is
captured after edge B_(j+2) + 2q + 2 ceil(d / 4) - 4, where d is the lane's
cable delay. At a steady link delay every group of a lane has the same status.
Every sample is in time up to D = 54 + 4 ceil(d / 4) octets, and every sample
is late from D = 55 + 4 ceil(d / 4).

The sample time of octet o of multiframe j is P + 32 j + o, where P is the
lane's time preset (``TIME_PRESET``, a multiple of 32, 0 after reset). It is a
48-bit count and wraps.

Scrambling and character replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scrambling uses 1 + x^14 + x^15 over the octet stream taken most significant
bit first. The receiver computes each bit as d[k] = s[k] ^ s[k-14] ^ s[k-15],
where s is the received bit stream. The history s[k-1] to s[k-15] always holds
the last 15 received bits, control characters and ILAS included (a control
character counts as its 8-bit value). A transmitter that keeps its scrambler
history the same way (its last 15 sent bits, ILAS included) therefore has its
first data octet descrambled correctly.

In the data phase the transmitter sends a scrambled octet of 0x7C in position
31 as /A/, and a scrambled octet of 0xFC in positions 0 to 30 as /F/. The
receiver takes every octet of the data phase by its 8-bit value, K flag or not,
so restoration needs no table.

Link start
~~~~~~~~~~

1. ``sync_n`` is low while the clk_dev family is in reset, until the first
   aligning SYSREF edge, while an alignment is in progress, and while any
   enabled lane requests sync (``sync_req``). An alignment is in progress until
   edge E_s + 11. ``sync_n`` falls within 12 cycles of the octet that returns an
   enabled lane to CGS. It follows the lanes' requests 5 cycles late, so it can
   rise just after a lane has returned to CGS and fall again at once. After each
   fall it stays low for at least 32 cycles, and the end of a reset counts as a
   fall.
2. ``sync_n`` rises only after an edge B_n (the output register changes at
   edge B_n).
3. The transmitter must see ``sync_n`` high within 15 cycles, and starts ILAS at
   transmit boundary n+1. Every lane labels the /R/ that it receives first after
   it sees ``sync_n`` high as the start of multiframe n+1, whatever its link
   delay.
4. ILAS occupies multiframes n+1 to n+4. The data phase starts with multiframe
   n+5.
5. After every fall of ``sync_n`` the transmitter must return to /K/ within 15
   cycles. Each lane ignores its input for 40 cycles after it sees the fall, so
   that characters sent before the transmitter saw the fall are never counted.
   A lane stops taking octets 5 cycles after ``sync_n`` falls at the port. A /K/
   that reaches a lane in DATA before then sets UNEXPECTED_K. In a lane whose
   /R/ arrived in slot 1, a /K/ in slot 1 of the last cycle does not.

Code-group sync, ILAS and the data phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane is in one of four states: CGS, WAIT, ILAS and DATA. It requests sync
(``sync_req`` high) in CGS and during the 40-cycle hold-off.

============  ==============================================================
State         Exit
============  ==============================================================
CGS           four consecutive octets that are /K/ without error: to WAIT
WAIT          first octet that is not /K/ after ``sync_n`` was seen high: to
              ILAS if it is /R/, else ILAS error. A non-/K/ octet before
              ``sync_n`` was seen high: back to CGS
ILAS          four multiframes checked: to DATA. Any check failing: ILAS error
DATA          see the error table
============  ==============================================================

A control character is taken by its value and K flag whatever its error flag.
Only CGS asks for /K/ without error.

The slot in which /R/ arrives sets the lane's octet alignment. In ILAS
multiframe i (0 to 3) octet 0 must be /R/ and octet 31 must be /A/. In
multiframe 1 octet 1 must be /Q/ and octets 2 to 15 carry the link
configuration. The other ILAS octets are not checked. The configuration must
hold these field values, and FCHK must equal the sum of all fields (DID, BID,
ADJCNT, LID, PHADJ, ADJDIR, SCR, L-1, F-1, K-1, M-1, CS, N-1, SUBCLASSV, N'-1,
JESDV, S-1, HD, CF) modulo 256:

=====  =================  ========
Octet  Field              Expected
=====  =================  ========
3      SCR (bit 7)        1
3      L-1 (bits 4:0)     0
4      F-1                0
5      K-1 (bits 4:0)     31
6      M-1                0
7      CS (bits 7:6)      0
7      N-1 (bits 4:0)     7
8      SUBCLASSV (7:5)    1
8      N'-1 (bits 4:0)    7
9      JESDV (7:5)        1
9      S-1 (bits 4:0)     0
10     HD (bit 7)         0
10     CF (bits 4:0)      0
=====  =================  ========

DID, BID, ADJCNT, LID, PHADJ and ADJDIR are captured for the registers and not
checked.

Errors:

=====================  ===================================================  ==========================
Event                  Where                                                Effect
=====================  ===================================================  ==========================
code error             ``laneN_err`` set on an octet, any state except the  CODE_ERROR, count
                       hold-off
four code errors       four consecutive octets with errors, WAIT to DATA    back to CGS
ILAS error             a failed ILAS check, or a first octet that is not    ILAS_ERROR, back to CGS
                       /R/
alignment error        /A/ outside position 31, or /F/ in position 31,      ALIGN_ERROR
                       in DATA
two alignment errors   a second one with no correct /A/ since the first     back to CGS
unexpected control     /K/, /R/ or /Q/ in DATA                              UNEXPECTED_K, data as
                                                                            received
late sample            a sample of the current data phase in a late group   LATE, sample invalid
                       of four (see `Alignment events`_)
=====================  ===================================================  ==========================

Any fall of ``sync_n`` also returns every lane to CGS, with the hold-off.

Delay buffer and release
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane writes data-phase samples into a 1,024-sample buffer at their sample
time, and reads multiframe j at receive boundary B_(j+2) plus the lane's cable
delay d (``CABLE_DELAY``, 0 to 959 samples). The lanes are read in step, so the
sample released by every lane at a given edge has the same sample time when
their cable delays are equal.

A write that changes CABLE_DELAY takes effect at once. Words in flight at that
moment are released as invalid, and the filter history restarts from zeros. A
write of the value held has no effect.

A sample is valid when the lane is in DATA at its read time, the sample belongs
to the current data phase (its sample time is not before the first sample of
multiframe n+5), and its group of four is not late. An invalid sample
enters the filter as 0.

Filter
~~~~~~

Each output sample is y[t] = sat8(round(sum over k of c[k] x[t-k] / 256)) for
k = 0 to TAPS-1, where x[t] is the signed input sample with sample time t, c[k]
are the active 10-bit signed coefficients, round() rounds half away from zero
and sat8() limits to -128 to 127. An output keeps the sample time of its newest
input x[t], and it is valid when x[t] is valid. TAPS is 8. After reset c[0] is
256 and every other coefficient is 0, so the filter passes samples unchanged.

Coefficients are written to a shadow set. A commit copies the shadow set into
the active set at the next receive multiframe boundary. Every output of a
released multiframe is computed wholly with one set: multiframes released
before the copy use the old set, those released after it the new set. The
multiframe released at the boundary of the copy uses the new set. Before the
first alignment there is no boundary, so a commit stays pending until the
first boundary after it.

Lane output
~~~~~~~~~~~

``lsync_lane`` packs eight output samples into ``out_data`` (sample with the
lowest sample time in bits 7:0). The ``out_*`` outputs change only at edges E
with (E - E_s) mod 4 = 3. The first word of the multiframe released at B_(j+2)
appears after edge B_(j+2) + 19 with ``out_first`` high and ``out_time`` equal to
the sample time of its first sample (P + 32 j - d). The other three words of that
multiframe follow 4, 8 and 12 cycles later with ``out_first`` low. ``out_valid``
is high when all eight samples of the word are valid. ``out_data`` and
``out_time`` are 0 while ``out_valid`` is low.

Corner turn and beamformer port
-------------------------------

The word that lane l sends for release multiframe j, word i (0 to 3), is
corner-turn word w = (4 j + i) mod 256 of block k = floor(j / 64). It is
captured by the landing register at edge B_(j+2) + 20, passes the bank write
register at B_(j+2) + 24 and is written into its SRAM at the clk_qtr edge
B_(j+2) + 28. Lane l's word w goes to bank (l + w) mod 4 at address
64 l + floor(w / 4) of set A for even blocks and set B for odd ones.

Latency at zero cable delay, from transmit boundary B_j to the write of the
last sample of multiframe j (word i = 3), is therefore 32 + 28 + 12 = 72 cycles,
on every bring-up.

A block is drained after its last write. With W_k = E_s + 1024 k + 60, the write
edge of word 0 of block k, lane l's word w of block k is driven on ``bf_data``
after edge W_k + 1029 + 256 l + w, so each block leaves
as 1,024 consecutive words, lane 0 first and each lane's words in order.
``bf_start`` is high with word 0 of each lane's part, and ``bf_lane`` names the
lane on every drained word. ``bf_valid`` is high on a lane's part only when all
256 of its words were valid (``out_valid``) and the lane was enabled
(``LANE_ENABLE``) as each of them was written. ``bf_data`` is 0 while
``bf_valid`` is low. From edge E_s + 2 of an aligning edge until the first
block after it is drained, and from the start of a reset of the clk_dev family
until the first block after the next alignment is drained, all ``bf_*``
outputs are 0.

Throughput is two samples per lane per clk_dev cycle (64 bits a cycle at the
port) in steady state.

SYSREF
------

The ``sysref`` input register samples the port every cycle. A rising edge is
taken only after a 0 has been sampled since reset, so a SYSREF that is high
when reset ends is not an edge. The first edge after reset aligns the block.
A later edge aligns it again only if ``SYSREF_ARM`` was written first;
otherwise it is checked, and an edge at E with (E - E_s) mod 16 not 0 sets
SYSREF_PHASE. A periodic SYSREF must have a period that is a multiple of 16
cycles.

An aligning edge:

- restarts the multiframe count, so multiframe 0 starts at E_s, and reloads the
  sample time from the lanes' ``TIME_PRESET``;
- takes the link down (``sync_n`` falls, also when the phase does not move);
- restarts the corner turn, so block 0 starts with multiframe 0;
- stops both divided clocks from edge E_s + 8 to E_s + 11 and restarts them in
  the new phase, clk_half at every edge E >= E_s + 12 with E - E_s even and
  clk_qtr at every edge with (E - E_s) mod 4 = 0. Pulses in the old phase can
  occur up to edge E_s + 7, so no divided clock ever has two rising edges closer
  than its own period. Both divided clocks are stopped from reset until the
  first alignment.

Register port
-------------

The port is synchronous to clk_mgmt and uses a four-phase handshake:

1. You drive ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise ``reg_req``,
   holding all four steady until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. You lower ``reg_req``, and the block then lowers ``reg_ack``. You may raise
   ``reg_req`` again in the cycle after you see ``reg_ack`` low.

Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored. A
read of an address that is not listed returns 0 and a write to it has no
effect. Every register is in the clk_dev domain, so an access takes a few
cycles of both clocks.

Resets
~~~~~~

``rst_dev_n`` resets the clk_dev family (every lane, the divider, the corner
turn and every register). ``rst_mgmt_n`` resets only the clk_mgmt side of the
register port. Each is asserted asynchronously and released through a
two-stage synchronizer in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - ``rst_dev_n`` asserted
     - ``sync_n`` low, no lane accepts data, ``bf_*`` 0, registers at their
       reset values
   * - access while ``rst_dev_n`` is asserted
     - not acknowledged until the reset has ended, then performed once
   * - access in flight when ``rst_dev_n`` asserts
     - either acknowledged before the reset (and then undone by it), or
       performed once after the reset ends and acknowledged then. A
       performance before the reset is undone by it
   * - ``rst_dev_n`` asserts after ``reg_ack`` rose, with ``reg_req`` still
       high
     - release 1.3: the access is undone by the reset and never performed
       again. Releases 1.1 and 1.2: the access may be performed once more
       after the reset ends, so a write can survive the reset. Lower
       ``reg_req`` first if the register must return to its reset value
   * - ``rst_mgmt_n`` asserted
     - ``reg_ack`` low at once, the data path runs on. Lower ``reg_req``
       while the reset is asserted, because a request that is still high
       when it ends is taken as a new access
   * - access in flight when ``rst_mgmt_n`` asserts, ``reg_ack`` seen high
       at no clk_mgmt edge
     - performed wholly or not at all, never acknowledged, so issue it again
   * - access in the first cycle after either reset ends
     - held until both sides of the port are idle, then performed and
       acknowledged

The shortest reset pulse depends on the release. Releases 1.1 and 1.2 need
``rst_dev_n`` held low for at least 40 ns (two clk_mgmt periods). A shorter
pulse in the clk_mgmt cycle in which you lower ``reg_req`` after an acknowledge
can make the port perform the access again after the reset and take your next
request meanwhile. That request is then acknowledged without being performed,
and a read returns the previous read's data. This is a known fault of those
releases.

Release 1.3 accepts pulses of 2 ns and longer on ``rst_dev_n`` and on
``rst_mgmt_n``, and has no such fault. A shorter pulse may clear the reset
synchronizers only in part, so it is not allowed. The outcome of each reset,
and of both together, in every clk_mgmt cycle of an access is tabulated in
*Ugento-LSYNC specification*, section Register port correction (release 1.3),
Reset outcomes.

The held address, data and direction have no reset and load only while the
port is idle. ``reg_rdata`` has no reset either. It is valid while ``reg_ack``
is high and may change while an access waits for its acknowledge.

Registers
~~~~~~~~~

Bits outside the listed fields read 0, and writes to them have no effect.

Global registers:

=======  ==============  ====  ==========  ========================================
Address  Name            Type  Reset       Fields
=======  ==============  ====  ==========  ========================================
0x0000   ID              RO    0x4C530100  identification
0x0004   CONTROL         RW    0x0000000F  [3:0] LANE_ENABLE
0x0008   SYSREF_ARM      RW1   0           [0] write 1 to arm, a write of 0 has no
                                           effect; reads 1 until the next SYSREF
                                           edge has aligned the block
0x000C   STATUS          RO    0           [0] ALIGNED, 0 until the first
                                           alignment and from edge E_s + 1 to
                                           E_s + 11 of each aligning edge,
                                           [1] SYNC (``sync_n``), [7:4] SYNC_REQ of
                                           lanes 0 to 3
0x0010   ERRORS          W1C   0           [0] SYSREF_PHASE, [7:4] BLOCK_INVALID of
                                           lanes 0 to 3
0x0014   BLOCK_COUNT     RO    0           blocks filled since the last alignment,
                                           restarting from 0 at E_s + 12
0x0018   SCRATCH         RW    0           no function
0x001C   SYSREF_COUNT    RW    0           [15:0] SYSREF edges, saturating; any
                                           write clears; added in release 1.1
0x0020   BLOCK_TIME0_LO  RO    0           lane 0 block time [31:0]
0x0024   BLOCK_TIME0_HI  RO    0           lane 0 block time [47:32] in [15:0]
0x0028   BLOCK_TIME1_LO  RO    0           lane 1 block time [31:0]
0x002C   BLOCK_TIME1_HI  RO    0           lane 1 block time [47:32] in [15:0]
0x0030   BLOCK_TIME2_LO  RO    0           lane 2 block time [31:0]
0x0034   BLOCK_TIME2_HI  RO    0           lane 2 block time [47:32] in [15:0]
0x0038   BLOCK_TIME3_LO  RO    0           lane 3 block time [31:0]
0x003C   BLOCK_TIME3_HI  RO    0           lane 3 block time [47:32] in [15:0]
=======  ==============  ====  ==========  ========================================

BLOCK_TIMEl holds the sample time of the first sample of lane l's part of the
last block whose fill has completed (``out_time`` of its word 0, so 0 when that
word is invalid). A read of 0x0020 copies all four 48-bit times into a holding
register in one cycle, and every read of 0x0020 to 0x003C returns that holding
register. Read 0x0020 first to get a consistent set.

BLOCK_INVALID of lane l is set for every filled block whose lane l part leaves
with ``bf_valid`` low: an invalid word, or the lane disabled as any word was
written. In every W1C field a hardware set and a software clear in the same
cycle leave the field set.

SYSREF_COUNT was added in release 1.1. It counts every rising edge that the
``sysref`` input register takes (see `SYSREF`_) after ``rst_dev_n`` ends,
aligning and checked edges alike, at any spacing down to one cycle high and one
cycle low. An edge captured at edge E is counted at edge E + 1. The count stops
at 0xFFFF, and a write clears it whatever its data. A write that takes effect
at the edge at which an edge is counted wins, so the register reads 0 after it
and that edge is not counted, as though it had come just before the write. A
read at that edge returns the count from before the edge. ``rst_dev_n`` clears
the count, and ``rst_mgmt_n`` alone leaves it unchanged and counting.

Lane registers stand at 0x1000 + 0x100 l + offset for lane l (0 to 3):

=======  ===============  ====  ==========  ======================================
Offset   Name             Type  Reset       Fields
=======  ===============  ====  ==========  ======================================
0x00     CONFIG           RW    0           [9:0] CABLE_DELAY; a value above 959
                                            in [9:0] stores 959, and bits 31:10
                                            are ignored
0x04     STATUS           RO    0           [0] CGS_DONE, [1] DATA, [2] OUT_VALID
                                            (last word), [3] SYNC_REQ,
                                            [4] COMMIT_PENDING
0x08     ERRORS           W1C   0           [0] CODE_ERROR, [1] ILAS_ERROR,
                                            [2] ALIGN_ERROR, [3] LATE,
                                            [4] UNEXPECTED_K
0x0C     CODE_ERRORS      RW    0           [15:0] code errors, saturating; any
                                            write clears
0x10     ILAS_CONFIG0     RO    0           configuration octets 0 to 3
                                            (octet 0 in [7:0])
0x14     ILAS_CONFIG1     RO    0           octets 4 to 7
0x18     ILAS_CONFIG2     RO    0           octets 8 to 11
0x1C     ILAS_CONFIG3     RO    0           octets 12 and 13 in [15:0]
0x20     COEF_COMMIT      RW1   0           [0] write 1 to commit, a write of 0
                                            has no effect; reads 1 until the copy
0x24     TIME_PRESET_LO   RW    0           [31:5]; [4:0] read 0
0x28     TIME_PRESET_HI   RW    0           [15:0]
0x40+4k  COEF_SHADOWk     RW    see above   [9:0] signed, k = 0 to TAPS-1
0x80+4k  COEF_ACTIVEk     RO    see above   [9:0] signed
=======  ===============  ====  ==========  ======================================

The ILAS registers take each configuration octet as it arrives, also from an
ILAS that then fails, so read them once the lane is in DATA. A write to
COEF_SHADOWk while a commit is pending is included in that commit. A new
TIME_PRESET takes effect at the next aligning SYSREF edge.

Lane partition ports
--------------------

``lsync_lane`` is timed on clk_dev alone. Every input except the lane input
comes from a register of the top placed just south of the lane, and every
output goes to such a register. The top delivers them so that, sampled by the
lane at edge E:

- ``div_phase`` is (E - E_s) mod 4 while the divided clocks run and 0 while
  they are stopped. The lane's clk_half rises at edge E+1 when bit 0 of the
  value sampled at E is 1, so after an aligning edge the lane samples the old
  sequence up to E_s + 6, 0 from E_s + 7 to E_s + 10 and (E - E_s) mod 4 from
  E_s + 11 on;
- ``sysref_pulse`` is 1 for one cycle at E = E_s + 7 for each aligning edge;
- ``link_sync_n`` and ``rst_n`` are the values of the top's ``sync_n`` register
  and reset register after edge E - 5.

The configuration bus carries one access at a time. The top raises
``cfg_valid`` for one cycle with ``cfg_write``, ``cfg_addr`` (the lane offset)
and ``cfg_wdata``, and the lane answers every access, read or write, with one
cycle of ``cfg_rvalid`` within four cycles. ``cfg_rdata`` is 0 except with the
answer to a read.

``sync_req`` is high while the lane requests sync. Scan ports are tied off in
the RTL and connected by scan insertion.
