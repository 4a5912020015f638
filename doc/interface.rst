ISPM interface
==============

ISPM is the instruction side of one eight-core DSP cluster. It holds 64 KiB of code in eight banks, one fetch port for each core with a stream prefetcher and a loop buffer behind it, and a DMA fill port that loads code and configuration. Everything runs on one clock, ``clk``, and every port is synchronous to its rising edge. This document gives what is seen at the ports of the block (``ispm_top``) and of its partition (``ispm_partition``), cycle by cycle, so that the block can be verified from it.

Terms
-----

A bundle is 16 bytes of code, the unit of every transfer. Its PC is the byte address of its first byte, with bits 3 to 0 zero. The window is the 64 KiB of addresses whose bits 31 to 16 equal the configured bank base. A target is in range when it lies in the window.

Cycle numbers count rising edges. A signal "in cycle n" is its value between edge n and edge n+1, and a register loaded "at the end of cycle n" shows its new value in cycle n+1.

Ports of ispm_top
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 850 MHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``fetch<k>_redirect_valid``
     - in
     - 1
     - core k redirects its fetch stream (k = 0 to 7)
   * - ``fetch<k>_redirect_target``
     - in
     - 32
     - byte address of the redirect; bits 3 to 0 are ignored
   * - ``fetch<k>_bundle_ready``
     - in
     - 1
     - core k accepts the bundle presented
   * - ``fetch<k>_bundle_valid``
     - out
     - 1
     - a bundle is presented
   * - ``fetch<k>_bundle_data``
     - out
     - 128
     - the bundle, byte 0 in bits 7 to 0
   * - ``fetch<k>_bundle_pc``
     - out
     - 32
     - PC of the bundle
   * - ``fetch<k>_bundle_error``
     - out
     - 1
     - the bundle lies outside the window; its data is zero
   * - ``fill_tvalid``
     - in
     - 1
     - AXI4-Stream valid
   * - ``fill_tdata``
     - in
     - 128
     - beat data
   * - ``fill_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``fill_tuser``
     - in
     - 1
     - marks a header beat
   * - ``fill_tready``
     - out
     - 1
     - AXI4-Stream ready, driven from a register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

A transfer takes place at a fetch port in a cycle in which ``bundle_valid`` and ``bundle_ready`` are high and ``redirect_valid`` is low. At the fill port it takes place in a cycle in which ``fill_tvalid`` and ``fill_tready`` are high. Every output is driven from a register.

Fetch port
----------

Redirect
~~~~~~~~

A redirect is a cycle with ``redirect_valid`` high. There is no ready on redirects: each one is taken in the cycle it is driven. Call that cycle 0. The redirect has these effects.

- A bundle presented in cycle 0 is not transferred, even if ``bundle_ready`` is high. It is neither delivered nor recorded by the loop buffer.
- ``bundle_valid`` is low in cycle 1. It stays low until the first bundle of the new stream is presented.
- Every bundle fetched or prefetched for the old stream is discarded.
- The first bundle of the new stream has PC ``target`` with bits 3 to 0 cleared. It is presented in cycle 2 when it comes from the loop buffer or is an error bundle, and in cycle 8 when it comes from a bank without a bank conflict. With conflicts it comes later (see Bank arbitration).
- Later bundles follow in PC order, each PC 16 more than the last, one per cycle at most. A loop served from the loop buffer wraps from its tail to its head instead.

A redirect in cycle 1 or any later cycle replaces this one, with the same effects counted from its own cycle.

Stream
~~~~~~

After a redirect the prefetcher requests consecutive bundles from the banks, one request per cycle, and holds at most 8 bundles that are requested but not yet presented. The bundle in the port's output register is not counted. When the core holds ``bundle_ready`` high and no bank conflict occurs, a new bundle is presented in every cycle from the first one on. When ``bundle_ready`` is low, the presented bundle and its PC, data and error flag stay unchanged until it is transferred or a redirect comes.

Bundles are always presented in PC order with no gap and no repeat, whatever the bank conflicts.

Error bundle
~~~~~~~~~~~~

A bundle outside the window is never read. In its place the port presents one error bundle (``bundle_error`` high, data zero) with the PC of the first address outside the window, and then presents nothing until the next redirect. This happens in three cases.

- The target of a redirect is out of range. The error bundle is presented in cycle 2, with PC ``target`` with bits 3 to 0 cleared.
- A sequential fetch passes the end of the window. After the bundle with PC ``{base, 16'hfff0}`` the port presents the error bundle with PC ``{base + 1, 16'h0000}``, where ``base + 1`` wraps to zero for a base of ``16'hffff``.

- A configuration changes the bank base while the port streams from the banks. Bundles requested before the configuration is in force are presented, and then the error bundle with the PC of the first bundle not requested. How many bundles come before the error depends on the window's state, so it is not fixed, but it is at most 9 (the window and the output register).

``bundle_error`` is low on every other bundle.

Loop buffer
~~~~~~~~~~~

Each port has a loop buffer of ``LB_DEPTH`` entries (14). It records the last ``LB_DEPTH`` bundles transferred at the port that came from the banks, with their PCs. It records no error bundle, no bundle that it presents itself, and nothing while its enable is low.

A redirect hits the loop buffer when all of the following hold in cycle 1:

- the loop buffer is enabled (a loop being served ends at every redirect, so it does not block the hit),
- the target is in range,
- the target's bundle is one of the recorded bundles, and the recorded bundles from that one to the newest have consecutive PCs.

On a hit the loop buffer captures the run from the target's bundle (the head) to the newest recorded bundle (the tail) as the loop body. It presents the head in cycle 2 and then the body in order, one bundle per transfer, wrapping from the tail to the head, with no bank request, until the next redirect. The tail is the newest recorded bundle. When the loop buffer was recording, that is the bundle transferred last before the redirect, because the redirect's own cycle transfers nothing. The core checks each bundle's PC and redirects when it leaves the loop. A redirect while a loop is served is handled as any other; it may hit the same body again.

A redirect that misses fetches from the banks. Recording goes on after the serving of a loop ends, and a new recorded bundle whose PC is not 16 more than the newest recorded one starts a new run.

Configuration (see Fill port) acts on every loop buffer.

- Every configuration packet clears every loop buffer when it takes effect, whatever its values. Bundles transferred after that and before the port's next redirect at its pins are not recorded, because they can hold code from before a reload. With the settings beat in cycle T, a redirect in cycle T+3 or later counts as that next redirect, and bundles transferred after it are recorded again.
- If a loop buffer is serving a loop when a configuration takes effect, the prefetcher takes an internal redirect to the bundle that follows the presented one in loop order. The presented bundle stays valid, and the stream goes on from the banks in PC order. With ``bundle_ready`` high and no conflict, the first bank bundle is presented 8 cycles after the configuration is in force (cycle T+12). If the configuration changed the bank base, the next bundle is outside the window and the error bundle is presented in its place, in cycle T+6, or in the cycle after the presented bundle's transfer if that is later.
- A loop buffer whose enable is low records nothing and never hits.

Partition
---------

The partition holds one bank and one core's fetch port. Partition k (instance ``u_partition<k>``) holds bank k and core k's port. Its ports follow. Widths of the crossbar buses are those of the top's eight buses.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - block reset, stage 2 of the top's reset pipeline, active low
   * - ``fetch_redirect_valid``, ``fetch_redirect_target``, ``fetch_bundle_ready``
     - in
     - 1, 32, 1
     - fetch port of core k, as at the top
   * - ``fetch_bundle_valid``, ``fetch_bundle_data``, ``fetch_bundle_pc``, ``fetch_bundle_error``
     - out
     - 1, 128, 32, 1
     - fetch port of core k, as at the top
   * - ``req_out_valid``
     - out
     - 1
     - core k requests a bundle
   * - ``req_out_bank``
     - out
     - 3
     - bank of the request, target bits 6 to 4
   * - ``req_out_index``
     - out
     - 9
     - index in the bank, target bits 15 to 7
   * - ``req_in_valid``
     - in
     - 8
     - bit c: core c requests this bank
   * - ``req_in_index``
     - in
     - 72
     - bits 9c+8 to 9c: core c's index
   * - ``rsp_out_valid``
     - out
     - 1
     - the bank read register holds a bundle
   * - ``rsp_out_core``
     - out
     - 3
     - the core it was granted to
   * - ``rsp_out_data``
     - out
     - 128
     - the bundle
   * - ``rsp_in_valid``
     - in
     - 1
     - a bundle for core k arrives
   * - ``rsp_in_data``
     - in
     - 128
     - the bundle
   * - ``fill_in_valid``
     - in
     - 1
     - a fill write for this bank
   * - ``fill_in_index``
     - in
     - 9
     - its index in the bank
   * - ``fill_in_data``
     - in
     - 128
     - its data
   * - ``fill_credit_return``
     - out
     - 1
     - one fill write has been written to the bank
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle pulse: a configuration packet takes effect
   * - ``cfg_bank_base``
     - in
     - 16
     - bank base
   * - ``cfg_arb_fixed``
     - in
     - 1
     - 0: rotating priority, 1: fixed priority
   * - ``cfg_arb_first``
     - in
     - 3
     - first core in fixed priority
   * - ``cfg_lb_enable``
     - in
     - 1
     - loop-buffer enable of core k
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs

Every partition output is driven from a register, and every input reaches a register through at most a few gates. ``req_out_valid``, ``rsp_out_valid`` and ``fill_credit_return`` are free while the partition is in reset: in its first cycle in reset they can still show values registered before it, and the top, which is in reset in the same cycle, ignores them. The partition netlist is the same in all eight places; it takes its configuration, including its own loop-buffer enable, from its pins.

Fetch pipeline
~~~~~~~~~~~~~~

For a redirect in cycle 0 at core q's port, with its target in bank b, the stages are as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - stage
   * - 0
     - port of core q
     - redirect at the pins
   * - 1
     - partition q
     - redirect register, loop-buffer compare, range check; the request register is loaded on a miss in range
   * - 2
     - top
     - ``req_out`` of partition q; request station loaded
   * - 3
     - partition b
     - ``req_in`` at the pins; request capture register loaded
   * - 4
     - partition b
     - grant and SRAM address launch
   * - 5
     - partition b
     - SRAM read; bank read register loaded
   * - 6
     - top
     - ``rsp_out`` of partition b; 8:1 select for core q; return station loaded
   * - 7
     - partition q
     - ``rsp_in`` at the pins, into the output register through a 2:1 bypass, or into the prefetch buffer
   * - 8
     - port of core q
     - first bundle valid

A request issued in cycle t (request register loaded at its end) is arbitrated at its bank in cycle t+3, and its bundle is at partition q's ``rsp_in`` pins in cycle t+6. The prefetcher keeps each issued request in a six-stage valid pipeline. A redirect clears the pipeline, and a response that arrives in a cleared slot is dropped. A valid slot with no response in cycle t+6 means that the bank denied the request. The prefetcher then issues the same request again in that cycle, ahead of any new request, so the bank sees the core again exactly 6 cycles after the denial (its replay cycle).

Bank arbitration
~~~~~~~~~~~~~~~~

In each cycle the bank grants at most one of the cores whose request slot is valid, and reads one bundle for it. A core that is not granted is denied and its request is dropped; the core replays it 6 cycles later.

The bank keeps a list of denied cores, in the order of their first denial. Cores first denied in the same cycle are listed in increasing core number. A core leaves the list when it is granted, or when it makes no request to this bank in its replay cycle. A core denied again keeps its place, and its replay cycle moves 6 cycles on.

The grant in each cycle goes to:

1. the oldest listed core that requests in this cycle, if any;
2. otherwise, in rotating mode, the first requesting core after the core granted last (after reset core 0 counts as granted last, so core 1 comes first), counting upwards and wrapping after core 7;
3. otherwise, in fixed mode, the first requesting core from ``cfg_arb_first`` upwards, wrapping after core 7.

Each grant, by either rule, makes its core the one granted last.

Wait bound. A denied core is granted in one of its next 8 replay cycles at the latest, that is at most 48 cycles after its first denial. In each of its replay cycles it is either granted, or an older listed core is granted and leaves the list; at most 7 cores are older than it, and cores listed later are behind it. In the stream at the port, a denial delays the bundle by 6 cycles for each replay, so with ``bundle_ready`` high two consecutive bundles are presented at most 49 cycles apart, and the first bundle after a redirect comes at most 56 cycles after it. The bound holds in both modes and for any mix of cores.

A fill write takes the bank only in a cycle in which no core requests it. Its wait has no bound, so a core that streams from the bank without a break holds the write, and with it the fence, until the stream pauses. The ECO database bounds the wait at 16 cycles (section Forced fill grant (ECO)). A read in the cycle after a write to the same bundle returns the written data.

Fill port
---------

The fill port carries packets. A packet starts with a header beat, which has ``fill_tuser`` high, and ends with the beat that has ``fill_tlast`` high. A beat with ``fill_tuser`` high always starts a new packet; a packet cut by it is ended there. Beats without ``fill_tuser`` outside a packet are dropped. After reset the port drops beats until a header arrives, so a packet cut by a reset is not misread.

Header beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 3:0
     - type
     - 1: code, 2: configuration; other values: the packet is dropped
   * - 27:16
     - start bundle
     - code: bundle address bits 15 to 4 of the first data beat
   * - others
     - reserved
     - write 0; ignored

Code packet. The beats after the header, up to ``fill_tlast``, are written to consecutive bundles from the start bundle, wrapping within the 64 KiB. Bundle address a (bits 15 to 4) goes to bank a[2:0] at index a[11:3]. The bank base plays no part in a fill. A code header with ``fill_tlast`` high writes nothing.

Configuration packet. It has exactly two beats: the header and one settings beat. A configuration header with ``fill_tlast`` high is dropped. Beats after the settings beat, up to ``fill_tlast``, are dropped.

Settings beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - after reset
   * - 15:0
     - bank base, target bits 31 to 16 of the window
     - 0
   * - 16
     - arbitration: 0 rotating, 1 fixed
     - 0
   * - 19:17
     - first core in fixed priority
     - 0
   * - 31:24
     - loop-buffer enable, bit k for core k
     - all ones
   * - others
     - reserved, write 0
     -

Ready and the fence. ``fill_tready`` is low while the block is in reset. Otherwise it is low in a cycle only for one of these reasons:

- the fill write that the next data beat would make has no free place in its bank's write buffer,
- a configuration header without ``fill_tlast`` was transferred and the settings beat waits for the fence: the settings beat is taken only when every code write transferred before it has been written to its bank,
- the port's own two-beat input buffer is full.

While no core requests any bank, a code packet streams at one beat per cycle, because each bank takes one write in eight cycles and its two credits come back in time.

The fence makes a reload safe. Software loads code packets, ends the reload with a configuration packet, and redirects after it. Code writes wait for cycles in which no core requests their bank, so while cores stream, a code write can wait until the fence; a read of a bundle whose write is still waiting returns the old code.

Configuration timing. If the settings beat is transferred in cycle T, the new configuration is in force in every partition from cycle T+4, all in the same cycle. A redirect in cycle T+3 or later is checked against the new bank base and sees cleared loop buffers; a redirect in cycle T+2 or earlier uses the old configuration. Requests already issued complete under either. The top drives ``cfg_valid`` for one cycle at the partitions' pins in cycle T+3, with the new values from that cycle on.

At the partition, a fill write arrives as a one-cycle ``fill_in_valid``. The partition's write buffer holds two writes. The top's decoder starts with two credits for each partition, spends one on each write it sends, and gets it back on each ``fill_credit_return`` pulse.

Reset
-----

``rst_n`` resets the whole block; there is one clock domain and so one reset. The block's reset is ``rst_n`` delayed by 3 register stages, the same at every level and for both edges.

- If ``rst_n`` is low in cycle t, the block is in reset in cycle t+3. From cycle t+3 on, every ``bundle_valid`` and ``fill_tready`` are low, and redirects, ready and fill beats are ignored.
- If ``rst_n`` is high in cycle u after being low, the block is out of reset from cycle u+3. A redirect and a fill beat in cycle u+3 are taken. ``fill_tready`` is high in cycle u+3.
- A reset of one cycle (``rst_n`` low in cycle t only) puts the block in reset in cycle t+3 alone.

Reset clears control state only: the prefetchers, loop buffers (recorded bundles are dropped), arbiters with their lists, write buffers, credits, the fill decoder's packet state, and the configuration, to the values in the table above. The SRAM contents are kept. Code written before a reset can be fetched after it; a code write not yet written to its bank when reset takes effect is lost.

The cluster must release the cores and the DMA no earlier than the block, that is, not before cycle u+3.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or more cores request one bank in one cycle
     - one is granted by the arbitration rules; the others replay, and their streams stay in order
   * - a fill write and a core request at one bank in one cycle
     - the core is granted; the write waits for a cycle with no request
   * - a fill write and a read of the same bundle
     - the read returns the new data if the write was made in an earlier cycle, else the old data; which one is not fixed while cores stream, so software uses the fence
   * - a redirect in a cycle with ``bundle_valid`` and ``bundle_ready`` high
     - no transfer; the bundle is neither delivered nor recorded
   * - redirects in consecutive cycles, or two cycles apart
     - each replaces the one before; no bundle of an earlier stream is presented after the later redirect
   * - a configuration packet during traffic
     - takes effect in cycle T+4 in every partition; requests in flight complete; loop buffers are cleared and a served loop goes on from the banks
   * - a redirect and a configuration taking effect at one port
     - a redirect in cycle T+3 or later uses the new configuration, one in cycle T+2 or earlier the old
   * - a redirect, or a fill beat, in the first cycle after the block's reset
     - taken
   * - ``rst_n`` low in the middle of a packet
     - the packet is lost; after reset, beats are dropped until a header

Forced fill grant (ECO)
-----------------------

The rules of this section are those of the ECO, which makes a fill write take its bank after 16 cycles of waiting. The ECO database follows them. The frozen database follows the rest of this document alone, and for it this section does not apply. For the ECO database this section replaces the rules on fill writes in sections Bank arbitration, Fill port and Where requests meet wherever they differ, and everything it does not name is the same in both.

Fill wait
~~~~~~~~~

A fill write arrives at its partition in the cycle after its ``fill_in_valid`` pulse. Its fill wait is the number of cycles from its arrival to the cycle before it is written, so it includes any time spent behind an earlier write in the buffer. Each write gives one ``fill_credit_return`` pulse in the cycle after it is written, and the pulses come in the order of the writes. With ``fill_in_valid`` in cycle t and the matching ``fill_credit_return`` in cycle c, the write is made in cycle c-1 and its fill wait is c - t - 2. Every write waits at most 16 cycles, the second write in the buffer included, so c is at most t+18.

The buffer writes its older write (the head) first, and the second write becomes the head in the cycle after the head is written. A write that arrives in cycle a is written in the first cycle, from cycle a on, in which it is the head and the bank has no core request, and in cycle a+16 at the latest. The bank has a core request in a cycle when any ``req_in_valid`` bit was high at its pins in the cycle before. A write that is still waiting in cycle a+16 is the head by then, because the write ahead of it arrived earlier, and it is written in that cycle whatever the cores request. If the bank has a core request in that cycle, the cycle is a forced cycle. With a request at the bank in every cycle, every write is written exactly in cycle a+16, 16 cycles after its arrival.

A reset clears the write buffer together with the count of each write's wait. A write not yet made when reset takes effect is lost, as in the frozen database.

Forced cycle
~~~~~~~~~~~~

A forced cycle writes the head write and does nothing else. The bank reads no bundle in it, so no ``rsp_out_valid`` follows it and no core receives a bundle for it. The macros see the write's index alone, with no read index merged into it.

Every core that requests the bank in a forced cycle is denied as in any conflict. A core that is not listed joins the list behind the cores already listed, with cores that join in the same cycle in increasing core number, and a listed core keeps its place. Each of them replays 6 cycles later. A listed core that makes no request in its replay cycle leaves the list, as in any other cycle. No core is granted, so the core granted last does not change. These rules are the same in rotating and in fixed mode.

.. list-table::
   :header-rows: 1

   * - case (ECO database)
     - outcome
   * - a fill write and a core request at one bank in one cycle, the write waiting fewer than 16 cycles
     - the core is granted; the write waits for a cycle with no request
   * - a fill write that has waited 16 cycles and core requests at its bank
     - the write is made; every requesting core is denied and replays, and no bundle is read

Bounds
~~~~~~

The fill path has fixed depths, given below for a write to bank b in spine column j = b mod 4. The decoder sends a write in the cycle in which it takes the beat from its input buffer. It takes a code beat as soon as the beat is at the head of the buffer and its bank has a credit, which is the cycle after the transfer at the earliest.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - code beat transferred at the fill port
     - p
   * - write sent by the decoder, when the beat is at the head of the buffer and its bank has a credit
     - s = p+1
   * - ``fill_in_valid`` at the partition
     - t = s+2+j
   * - write made (fill wait 0 to 16)
     - w = t+1 to t+17
   * - ``fill_credit_return`` at the partition
     - c = w+1
   * - the credit is back at the decoder, and the bank's next write can be sent
     - c+2+j

A credit is therefore back at most 22 + 2j cycles, 28 at the most, after the write that took it was sent.

Fill port to bank write. A code beat transferred in cycle p that reaches the head of the buffer in cycle p+1 and finds a credit for its bank is written by cycle p+20+j, at most p+23. Otherwise it waits in the decoder's input buffer, which holds two beats. A bank is out of credits only while two of its writes are outstanding. Two writes to one bank leave the decoder at least two cycles apart, because a header lies between them, and a beat for that bank needs a header after the later one. The older of the two therefore left at least 4 cycles before the waiting beat reached the head of the buffer, so a code beat that reaches the head in cycle q is sent by q+24. A beat transferred in cycle p reaches the head in cycle p+1, or waits behind one beat that reached the head by cycle p and is sent by p+24. In that second case the beat is the next of the same packet, and the older outstanding write of its own bank left by cycle p-4, so its credit is back by p+24 too. Every code beat is therefore sent by p+25 and written by p+44+j, at most p+47, and its ``fill_credit_return`` pulse comes by cycle p+48. The worst case is reached at banks 3 and 7, with one-beat code packets to one bank while every bank has a request in every cycle.

Fence. With the configuration header transferred in cycle h and the settings beat offered from cycle h+1, the settings beat is transferred in cycle T = max(h+3, w+4+j), taken over every earlier code write with its write cycle w and column j. The input buffer can hold one code beat ahead of the header. That beat reached the head by cycle h, so it is sent by h+24 and written by h+43+j, which gives T at most h+47+2j. Every other earlier write was sent by h+23 and gives T at most h+52. The settings beat is therefore transferred at most 53 cycles after the header (T at most h+53), where the frozen database gives no bound while a core streams from a bank with a waiting write.

Denied core. A forced cycle grants no core, so a listed core whose replay cycle is forced is denied again, keeps its place and replays 6 cycles later without progress. A replay cycle that is not forced makes progress as in section Bank arbitration: the core is granted, or an older listed core is granted and leaves the list, and at most 7 cores are older. The core is therefore granted in its (8+F)th replay cycle at the latest, where F is the number of its replay cycles that are forced.

The credits space the forced cycles of one bank. A third write can be sent to a bank only once the credit of the first is back, so it arrives at least 6 + 2j cycles after the first is written, and a forced write is made 16 cycles after its arrival. Any three forced cycles at bank b therefore span at least 22 + 2j cycles. The two buffered writes can be forced 6 cycles apart, and the decoder's rate adds no limit, since it sends one write a cycle and two to one bank at least two cycles apart. Replay cycles are 6 cycles apart, so three forced replay cycles span at least 24 cycles, and at most two of any four consecutive replay cycles are forced. Eight replay cycles that are not forced then come within 16 replay cycles, in the order forced, forced, not forced, not forced, four times over.

A denied core is therefore granted at most 96 cycles after its first denial, in both modes and for any mix of cores, banks and fill writes. The bound assumes that the core keeps its request, with no redirect or reset. At banks 2, 3, 6 and 7 three forced replay cycles span at least 30 cycles, which gives 84 cycles there, and 96 is the bound for every bank. At the port, with ``bundle_ready`` high, two consecutive bundles are presented at most 97 cycles apart, and the first bundle after a redirect comes at most 104 cycles after it. The frozen database's bounds are 49 and 56 cycles (section Bank arbitration).

Scan
----

Every flip-flop is a scan flip-flop. In scan shift mode (``scan_en`` high, ``clk`` at 100 MHz) the block forms 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 2k+j is partition k's chain j (``scan_in[j]`` to ``scan_out[j]`` of the partition) followed by a segment of the top's flip-flops near partition k. The flip-flop's scan output is its inverted output, so a chain inverts at each flip-flop. In functional mode ``scan_en`` must be low, and ``scan_out`` carries no function.
