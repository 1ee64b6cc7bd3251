Salema-BRE interface
====================

This note gives what is seen at the ports and registers of ``bre_top``, and at
the partition pins, fully enough to verify the block from. Data formats, the
result record and the reset lengths are in the specification.


Top ports
---------

All ports are synchronous to the rising edge of ``clk`` except the two reset
pins. AXI4-Lite ports change and are sampled only on rising edges of
``axil_clk``, which ``axil_phase`` marks.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous
   * - ``axil_rst_n``
     - in
     - 1
     - west
     - AXI4-Lite reset, active low, asynchronous
   * - ``snap_valid``
     - in
     - 1
     - west
     - snapshot beat valid
   * - ``snap_ready``
     - out
     - 1
     - west
     - snapshot beat ready
   * - ``snap_last``
     - in
     - 1
     - west
     - last beat of a snapshot
   * - ``snap_data``
     - in
     - 512
     - west
     - snapshot beat
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - west
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - west
     - write byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - west
     - write data handshake
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - west
     - write data and byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - west
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - west
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - west
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - west
     - read byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - west
     - read data handshake
   * - ``s_axil_rdata``, ``s_axil_rresp``
     - out
     - 32, 2
     - west
     - read data and response
   * - ``axil_phase``
     - out
     - 1
     - west
     - 1 in each ``clk`` cycle that ends on a rising edge of ``axil_clk``
   * - ``test_mode``
     - in
     - 1
     - west
     - 0 in function, 1 in test
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``res_valid``
     - out
     - 1
     - east
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - east
     - result beat ready
   * - ``res_last``
     - out
     - 1
     - east
     - last beat of a record
   * - ``res_data``
     - out
     - 128
     - east
     - result beat
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs

In function ``test_mode`` and ``scan_en`` are held at 0.

Streams
~~~~~~~

``snap_*`` and ``res_*`` follow the usual valid/ready rules. A beat transfers in
a cycle in which both valid and ready are 1. The block never makes
``res_valid`` depend on ``res_ready``, and once it raises ``res_valid`` it
holds it and ``res_data`` and ``res_last`` steady until the beat transfers,
except that a core reset drops ``res_valid`` and can cut a record
(specification, Core reset).
``snap_ready`` may change whatever ``snap_valid`` does, and the source may hold
or drop a beat that was not taken. The input takes one beat per cycle. A beat
waits in the input buffer while it is beat 0 and the ring is full, and until
four cycles after the previous beat to its slice, which only a snapshot
discarded on beat 0, 1 or 2 causes. ``snap_ready`` falls once the buffer holds
two beats.

AXI4-Lite
~~~~~~~~~

The AXI4-Lite port follows the AXI4-Lite protocol on ``axil_clk``. An
interconnect on ``clk`` samples and drives it in cycles in which
``axil_phase`` is 1. The block takes one write and one read at a time:

* ``awready`` is 1 while no write address is held and ``bvalid`` is 0, and
  ``wready`` is 1 while no write data is held and ``bvalid`` is 0. Address
  and data may come in either order or together. The write takes effect at
  the first ``axil_clk`` edge after both have been taken, so the new value and
  ``bvalid`` appear one ``axil_clk`` cycle after the later handshake.
  ``snap_ready`` follows a new ``CONTROL.enable`` from the ``clk`` edge after
  the later handshake, one ``clk`` cycle before the register holds it, and
  ``peak_margin`` reaches the search with the register.
  ``awready`` and ``wready`` rise again with the edge at which the response is
  taken, so with ``bready`` held at 1 a write completes every 3 ``axil_clk``
  cycles.
* ``arready`` is 1 while ``rvalid`` is 0. ``rvalid`` rises with the edge at
  which the address is taken, and ``rdata`` holds the value that the register
  had in the ``clk`` cycle that ends at that handshake's edge. ``arready`` rises again with the edge at
  which the data is taken, so with ``rready`` held at 1 a read completes every
  2 ``axil_clk`` cycles.
* All ready outputs are 0 while the AXI4-Lite domain is in reset. The cycle in
  which they rise after a reset is given in the specification (Resets,
  Minimum lengths).
* ``axil_rst_n`` is the port's ARESETn: the AXI4-Lite master must be reset
  with it, as AXI4 requires, and a transaction under way when it falls gets
  no response.
* A read and a write to one register that take effect in the same
  ``axil_clk`` cycle: the read returns the value from before the write.
* ``wstrb`` selects the bytes written. Writes to read-only registers are
  ignored and answered OKAY.
* An address outside the register map is answered DECERR (``2'b11``) on
  reads and writes, with ``rdata`` 0.
* Address bits ``[1:0]`` are ignored.


Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4252_4501
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - ``[0]`` enable: 0 holds ``snap_ready`` at 0; ``[6:4]`` peak_margin (reserved in the base revision)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0001 while the core is in reset
     - ``[0]`` core in reset; ``[1]`` partial streams misaligned since the last core reset;
       ``[24:16]`` snapshots started whose record has not yet left on ``res_*`` (0 to 256)
   * - 0x00C
     - ``SNAPSHOTS``
     - RO
     - 0
     - snapshots accepted, counting modulo 2^32
   * - 0x010
     - ``DISCARDS``
     - RO
     - 0
     - snapshots discarded for a broken beat count, modulo 2^32
   * - 0x014
     - ``RECORDS``
     - RO
     - 0
     - records sent on ``res_*``, modulo 2^32

Unused bits read 0 and ignore writes. ``CONTROL`` is reset by ``axil_rst_n``.
``STATUS`` bits 1 and 24:16 and the three counters belong to the core domain and
are reset by ``rst_n``. ``SNAPSHOTS`` counts a snapshot when its fourth beat is
accepted with ``snap_last``, ``DISCARDS`` when a snapshot is discarded and
``RECORDS`` when the last beat of a record transfers. The counts change when
the counted beat leaves the input buffer or crosses the strip:
``SNAPSHOTS`` at the first ``clk`` edge after the fourth beat transfers,
``DISCARDS`` at the first ``clk`` edge after the beat that ends the discarded
snapshot leaves the input buffer (later than its transfer by as long as it or a
beat 0 ahead of it waits there), and ``RECORDS`` and the ``STATUS`` count at
the third ``clk`` edge after a record's last beat transfers.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI4-Lite read and write to one register in one cycle
     - the read returns the old value, the write takes effect
   * - snapshot beat with the snapshot ring full
     - the beat waits in the input buffer, which takes up to two beats before
       ``snap_ready`` falls, and none is lost
   * - slot reuse
     - a slot takes new beats only after the slices have read its previous
       snapshot, and its new snapshot starts only after the slot's previous
       record has left
   * - start read and beat write on one slice's SRAMs in one cycle
     - the read goes first and the write follows in the next cycle, so no beat
       and no read is lost
   * - result back-pressure
     - records wait in the 256-entry result ring; when it is full, no snapshot
       starts, and when the snapshot ring is full as well ``snap_ready`` falls
   * - ``CONTROL.enable`` cleared while a snapshot is half accepted
     - ``snap_ready`` falls, the beats taken so far are kept, and the snapshot
       completes when enable returns
   * - refined power write and record read on one search SRAM in one cycle
     - the write goes first and the read follows, so the record waits a cycle


Partition pins
--------------

The partitions take their reset synchronously from the top and are clocked by
``clk`` only.

``bre_slice``:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan
   * - ``slice_id``
     - in
     - 2
     - slice position, tied in the top
   * - ``wr_valid``, ``wr_slice``, ``wr_slot``, ``wr_data``
     - in
     - 1, 2, 8, 512
     - beat bus
   * - ``cmd_valid``, ``cmd_slot``
     - in
     - 1, 8
     - start command
   * - ``zoom_valid``, ``zoom_peak0_h``, ``zoom_peak0_v``, ``zoom_peak1_h``, ``zoom_peak1_v``
     - in
     - 1, 3, 2, 3, 2
     - zoom starts, high bits (see below)
   * - ``part_valid``, ``part_zoom``, ``part_beam``, ``part_re``, ``part_im``
     - out
     - 1, 1, 5, 24, 24
     - partial sums, registered

``bre_search``:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan
   * - ``cmd_valid``, ``cmd_slot``
     - in
     - 1, 8
     - start command
   * - ``partN_valid``, ``partN_zoom``, ``partN_beam``, ``partN_re``, ``partN_im`` (N = 0..3)
     - in
     - 1, 1, 5, 24, 24
     - partial sums of slice N
   * - ``zoom_valid``, ``zoom_peak0_h``, ``zoom_peak0_v``, ``zoom_peak1_h``, ``zoom_peak1_v``
     - out
     - 1, 3, 2, 3, 2
     - zoom starts, high bits, registered
   * - ``res_valid``, ``res_ready``, ``res_last``, ``res_data``
     - out, in, out, out
     - 1, 1, 1, 128
     - result beats, registered
   * - ``cfg_peak_margin``
     - in
     - 3
     - peak-rule margin (reserved in the base revision)
   * - ``part_error``
     - out
     - 1
     - partial streams disagree in this cycle, registered

The zoom pins carry only the bits of each zoom start that vary. For a peak at
beam 8v + h the start is H0 = 8 (h - 1) + 5 and V0 = 16 (v - 1) + 10 (modulo
64), so its low bits are always 101 in H and 1010 in V. ``zoom_peakN_h`` is
H0 bits 5:3, that is (h - 1) mod 8, and ``zoom_peakN_v`` is V0 bits 5:4, that
is (v - 1) mod 4. The slice restores the constant bits. A partition pin that
never changes would have no arc in the timing views and would leave the top's
repeater flops unconstrained.

The search relies on two rules of the top. Start commands carry consecutive
slots modulo 256, so its record queue is a count and a head slot. Its inputs
are taken from the second cycle after ``rst_n`` rises at its pin, because it
registers the reset once. ``part_error`` compares zoom and beam only while
``part0_valid`` is 1, since idle values are undefined, and compares valid in
every cycle.

Partition outputs are driven from registers, and partition inputs go to
registers after little logic, so that the top's channels can hold the
repeater flops.
