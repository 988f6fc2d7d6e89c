Interface
=========

This is what the validation core shows at its ports and registers. A
testbench and a reference model are written from it alone. The core level is
``calo_core``; the hardened partition ``ecal_part`` is placed four times
inside it as ``u_part0`` to ``u_part3``.

Numbering
---------

The region is 16 ECAL cells wide (x) and 16 high (y), with x growing east and
y growing north. It is built of four rows of two cards. Partition ``p`` (0 at
the bottom) serves the cards of row ``p``, which cover y = 4p to 4p+3. Card A
covers x = 0 to 7 and card B covers x = 8 to 15.

Inside a card, cell ``(x, y)`` (x from 0 to 7, y from 0 to 3) has the index
``c = 8*y + x`` and occupies ``card_data[12*c +: 12]``.

.. list-table:: Cell word
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - E_T, unsigned
   * - 10
     - PS hit
   * - 11
     - SPD hit

The HCAL region is 8 cells by 8, each HCAL cell facing 2 x 2 ECAL cells.
HCAL card 0 covers HCAL rows 0 to 3 and HCAL card 1 rows 4 to 7. Inside an
HCAL card, cell ``(x, y)`` has index ``8*y + x`` and occupies
``hcal_data[10*c +: 10]`` (10 bits of E_T, no hit bits). The global HCAL
cell number is ``8*Y + x``, where ``Y = y + 4*k`` for HCAL card ``k``.

A card id names one ECAL card of a crossing: ``id = 2*p + b``, where ``b`` is
0 for card A and 1 for card B.

Crossings and phases
--------------------

A bunch crossing takes two cycles of ``clk``. In the first, ``card_first`` is
high and every ``card_data_pN`` carries card A of partition N; in the second,
``card_first`` is low and they carry card B. ``hcal_first`` is high in the
same first cycle, with HCAL card 0 on ``hcal_data``; HCAL card 1 follows in
the second cycle. Crossings follow each other without gaps, so ``card_first``
and ``hcal_first`` toggle every cycle. The core relies on this pattern; a
stream that breaks it gives unspecified result beats from the first cycle
that breaks it until the second beat of the second crossing after it has
been restored; a beat among them may set ``STATUS.saturated``, and
``STATUS.switching`` is unspecified while they leave. ``nbr_north_data``,
the AXI slave and the page check keep their rules throughout, and the core
never hangs.

``card_valid`` qualifies the ECAL cards of its cycle and ``hcal_valid`` the
HCAL card of its cycle. A card whose valid is low is taken as all zeros (E_T,
PS and SPD), both for its own clusters and for every neighbor that reads it.

Cycle 0 of a crossing is the cycle in which its card B is at the ports.

Clusters
--------

A cluster is the 2 x 2 square of cells whose top-right cell is its anchor.
Every cell of a card is an anchor, so a card has 32 clusters, numbered by the
anchor's index (the position, 0 to 31). The four cells of the cluster at
anchor ``(x, y)`` are numbered:

.. list-table:: Cells of a cluster
   :header-rows: 1

   * - number
     - cell
   * - 0
     - ``(x, y)``, the anchor
   * - 1
     - ``(x-1, y)``
   * - 2
     - ``(x, y-1)``
   * - 3
     - ``(x-1, y-1)``

Cells with x = -1 or y = -1 are neighbor cells:

.. list-table:: Neighbor cells of partition p
   :header-rows: 1

   * - cells
     - card A
     - card B
   * - row below, ``(0..7, -1)``
     - top row (y = 3) of card A of partition p-1; for p = 0 the board below
     - top row of card B of partition p-1; for p = 0 the board below
   * - left column, ``(-1, 0..3)``
     - zero
     - right column (x = 7) of card A of partition p
   * - corner, ``(-1, -1)``
     - zero
     - cell (7, 3) of card A of partition p-1; for p = 0 the board below

Each cluster has a sum, the 12-bit sum of its four E_T values (at most 4092),
and a highest cell, the number of the cell with the largest E_T, the lowest
number winning a tie.

Per card, the partition finds:

* The highest cluster: the largest sum, the lowest position winning a tie.
  It is present when its sum is not zero.
* The pair cluster: among the clusters whose anchor lies outside the 3 x 3
  block of anchors around the highest one (anchors with
  ``|dx| > 1 or |dy| > 1``), the largest sum, the lowest position winning a
  tie. Clusters of other cards are not candidates.
* The label of the highest cluster. It is an electron when the highest cell
  has both its PS and its SPD bit set, and a photon otherwise.
* The local neutral-pion (pi0) candidate: present when the pair's sum is not
  zero, with the E_T of the highest sum plus the pair sum (13 bits), at the
  highest cluster's position.

HCAL clusters are formed the same way on each HCAL card with 10-bit cells.
The row below HCAL card 1 is the top row of HCAL card 0 of the same crossing;
the row below HCAL card 0 and the left column of both cards read as zero.
Each HCAL card gives its highest cluster (largest sum, lowest position on a
tie), present when its sum is not zero. The global HCAL cell of the
cluster's anchor is ``(x, Y)``; its cells are ``(x, Y)``, ``(x-1, Y)``,
``(x, Y-1)`` and ``(x-1, Y-1)``. A cell with x = -1 or Y = -1 lies outside
the region and matches no ECAL lookup.

Tables
------

Six tables of 256 words of 32 bits, each one SRAM macro, hold the
coordinates. A table word address is ``{page[1:0], entry[5:0]}``, so each
table has four pages of 64 entries.

.. list-table:: Tables
   :header-rows: 1

   * - table
     - read for
     - entry
     - word
   * - 0 to 3 (ECAL, partition 0 to 3)
     - the highest cluster of each card of that partition
     - ``{b, position[4:0]}``
     - [15:0] global coordinates, [21:16] global HCAL cell facing the
       cluster, [31:22] not read
   * - 4, 5 (HCAL, card 0 and 1)
     - the highest cluster of that HCAL card
     - ``{1'b0, position[4:0]}``
     - [15:0] global coordinates, [18:16] card id of the ECAL card facing the
       cluster, [31:19] not read

The page is chosen once a crossing: ``CTRL.page`` and ``CTRL.run`` are taken
at the end of the crossing's first cycle, and every lookup of that crossing,
ECAL and HCAL, uses that page. A write to CTRL takes effect at the ``clk``
edge after the ``axi_aclk`` edge that completes its handshake; a crossing
whose first cycle ends at that edge still takes the old value. The tables hold their contents through both
resets.

Each table has a read port (port 1) for the lookups and a read and write port
(port 0) for the AXI4-Lite slave. Port 1 is read only for crossings that were
taken with ``CTRL.run`` set. With edge k the rising edge of ``clk`` that ends
cycle k of such a crossing, the read port takes its address at these edges:

.. list-table:: Lookups of a crossing taken with run set
   :header-rows: 1

   * - table
     - edge 5
     - edge 6
   * - ECAL table p
     - card A of partition p
     - card B of partition p
   * - HCAL table 0
     - HCAL card 0
     -
   * - HCAL table 1
     -
     - HCAL card 1

A crossing taken with ``run`` clear leaves every read port unselected. While
``run`` stays set, an ECAL table is therefore read in every cycle and an HCAL
table in every second cycle, and while it stays clear no table is read on
port 1. The refusal of a table write to a page in use (Register map) rests on
this rule: a word that port 1 reads belongs to a page in use in that cycle,
so port 0 never writes a word in the cycle in which port 1 reads it. The
macro gives no defined result for that case.

Candidates
----------

Each crossing has these candidates:

* One electron or photon candidate from each of the eight ECAL cards whose
  highest cluster is present: E_T is the highest sum, coordinates are word
  [15:0] of its ECAL lookup.
* One pi0 candidate from each card that has one: E_T is the pi0 sum, at the
  coordinates of the card's highest cluster.
* One hadron candidate from each HCAL card whose highest cluster is present.
  Its HCAL lookup gives its coordinates (word [15:0]) and a card id (word
  [18:16]). Its E_T is its HCAL sum, plus the highest sum of that ECAL card
  when that card's highest cluster is present and the HCAL cell from its ECAL
  lookup (word [21:16]) is one of the four cells of the hadron cluster.
  Otherwise nothing is added.

For each of the four kinds the two candidates with the largest E_T are
ranked first and second. E_T is compared at full width (12 bits for
electrons and photons, 13 for pi0 and hadrons); on a tie the lower card id,
or for hadrons the lower HCAL card, ranks first.

Results
-------

Each crossing gives two beats on ``res_data``, in cycles 11 and 12 of the
crossing. ``res_beat`` is 0 in the first and 1 in the second. Each beat holds
four candidate words of 26 bits, word ``k`` at ``res_data[26*k +: 26]``, with
[9:0] the E_T saturated at 1023 and [25:10] the coordinates. An absent
candidate is all zeros.

.. list-table:: Result beats
   :header-rows: 1

   * - beat
     - word 0
     - word 1
     - word 2
     - word 3
   * - 0
     - first electron
     - second electron
     - first photon
     - second photon
   * - 1
     - first pi0
     - second pi0
     - first hadron
     - second hadron

``res_valid`` is high in both beats of a crossing whose first cycle saw
``CTRL.run`` set, and low otherwise. While ``res_valid`` is low,
``res_data`` and ``res_beat`` are 0. The latency, from cycle 0 of a crossing
to its second beat, is 12 cycles.

Beats come in pairs. Every beat 0 at the ports is followed by the beat 1 of
the same crossing in the next cycle, even when a core reset is asserted
between them, and a beat 1 never appears without its beat 0. The Resets
section gives the last crossing that leaves when a core reset is asserted.

Ports of ``calo_core``
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80.16 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``axi_aclk``
     - in
     - 1
     -
     - AXI clock, 40.08 MHz, rising edges aligned with every second rising
       edge of ``clk``
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``card_data_p0`` to ``card_data_p3``
     - in
     - 384 each
     - ``clk``
     - ECAL card of partition 0 to 3
   * - ``card_first``, ``card_valid``
     - in
     - 1 each
     - ``clk``
     - first cycle of a crossing; ECAL cards valid
   * - ``hcal_data``
     - in
     - 320
     - ``clk``
     - HCAL card
   * - ``hcal_first``, ``hcal_valid``
     - in
     - 1 each
     - ``clk``
     - HCAL card 0 on ``hcal_data``; HCAL card valid
   * - ``nbr_north_data``
     - out
     - 108
     - ``clk``
     - to the board above: [95:0] top row of partition 3's card of the last
       cycle (cell x at [12*x +: 12]), [107:96] cell (7, 3) of partition 3's
       card of the cycle before
   * - ``nbr_south_data``
     - in
     - 108
     - ``clk``
     - from the board below, in the same form: its top row is the row below
       partition 0, and [107:96] its corner
   * - ``res_data``
     - out
     - 104
     - ``clk``
     - result beat
   * - ``res_valid``, ``res_beat``
     - out
     - 1 each
     - ``clk``
     - beat valid; beat number
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16 each
     - ``axi_aclk``
     - byte addresses
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1 each
     - ``axi_aclk``
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``axi_aclk``
     - write data and byte strobes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1 each
     - ``axi_aclk``
     - AXI4-Lite handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``, ``s_axi_rdata``
     - out
     - 2, 2, 32
     - ``axi_aclk``
     - responses and read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - scan shift enable; test mode (clock gates open, reset synchronizers
       bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - its chain's clocks, in ``shift``
     - chains 0 to 7 of the core level, then 8 to a partition, partition 0
       first

Timing at the ports: the board neighbor data is registered on both sides
(``nbr_north_data`` comes straight from partition 3's registers, and
``nbr_south_data`` goes straight into partition 0's). The row below
partition 0 for the card at the card ports in cycle t is taken from
``nbr_south_data`` at the end of cycle t+1, and so is its corner, which
serves only card B. ``nbr_north_data`` carries, in cycle t+1, the top row of
partition 3's card of cycle t and cell (7, 3) of its card of cycle t-1.

AXI4-Lite
---------

The slave handles one transfer at a time, on ``axi_aclk``. Every AXI output
comes from a register.

* A write is taken when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high
  and the slave is idle: ``s_axi_awready`` and ``s_axi_wready`` are then high
  together for one cycle. The slave waits for both valids, as AXI allows
  it to, so a master must raise ``wvalid`` without waiting for ``awready``,
  as AXI requires of it.
* A read is taken when ``s_axi_arvalid`` is high and the slave is idle:
  ``s_axi_arready`` is high for one cycle.
* When a write and a read are both waiting in the same idle cycle, the write
  is taken first. A write is waiting once both its valids are high; a read
  presented while only ``s_axi_awvalid`` is high is taken.
* The response (``bvalid`` or ``rvalid``) is registered at the first
  ``axi_aclk`` edge after the handshake for CTRL, STATUS, an unmapped address
  and a refused table write, and at the third for a table read or a table
  write that is done; the Resets section gives the response of a transfer cut
  by a core reset. The response is held until its ready. The slave is idle again in the cycle after the
  response is taken.
* A transfer is taken at the edge of ``axi_aclk`` that raises its ready, and
  its handshake completes at the next edge, where its ready and its valids
  are all high. A ready cycle that ends with a valid low, as when a master in
  reset drops its valids, completes nothing: the slave takes nothing from
  the address, data or strobe lines, requests nothing, gives no response and
  is idle again. No ready rises once the reset of
  either domain has been asserted inside the core, until it is released. The
  Resets section gives the exact edges.

.. list-table:: Responses
   :header-rows: 1

   * - code
     - name
     - when
   * - 0
     - OKAY
     - the access was done
   * - 2
     - SLVERR
     - a table write to a page in use (nothing is written), or a transfer cut
       by a reset of the core domain (see Resets)
   * - 3
     - DECERR
     - an address that maps to nothing; a write changes nothing and a read
       returns 0

Read data is 0 with every response but OKAY.

Register map
------------

Addresses are byte addresses; bits [1:0] are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - function
   * - ``0x0000``
     - CTRL
     - read, write
     - [0] ``run``: results enabled; [5:4] ``page``: the page in force for new
       crossings. Other bits read 0. Reset value 0.
   * - ``0x0004``
     - STATUS
     - read
     - [0] ``switching``: 1 while a crossing that was taken with ``run``
       set, and whose second result beat is at the ports or still to come,
       carries a page other than ``CTRL.page``. A read returns the bit as it
       stands in the ``clk`` cycle that begins at the ``axi_aclk`` edge
       completing the read's handshake. Other bits read 0. A write is
       ignored and answered OKAY.
   * - ``0x8000 + 0x400*t + 4*w``
     - TABLE t, word w
     - read, write
     - word ``w`` (0 to 255) of table ``t`` (0 to 5); ``s_axi_wstrb`` masks
       the bytes of a write
   * - other
     -
     -
     - DECERR

``s_axi_wstrb[0]`` must be set for a write to CTRL to take effect; the other
strobes are not used there. A write to CTRL with ``s_axi_wstrb[0]`` clear
changes nothing and is answered OKAY.

A page is in use while it is ``CTRL.page`` and ``CTRL.run`` is set, and
while any crossing that was taken with ``run`` set and carries it has not yet
presented its last table address. A table write to a word of a page in use
is refused with SLVERR and writes nothing. The check is made in the cycle
that drives the memory's write port, so a switch of page is seen by every
write answered after the switch's own response. Reads of any page are
allowed at any time.

A table write is never refused for a crossing in flight alone. The first
transfer after the CTRL write that moves the page off or clears ``run``
reaches the check at least 8 cycles of ``clk`` after that CTRL write takes
effect, while a crossing that carries the old page keeps it in use for at
most 6 cycles after that. Software may therefore write the old page as soon
as the CTRL write has been answered. This holds for resets of any length
when the master keeps its valids low while ``axi_aresetn`` is low, as AXI
requires, and for any master when ``axi_aresetn`` is held for its shortest
assertion. A property check on the RTL proves it (``make proof``), so the
refusal for a crossing in flight cannot be reached from the ports and stays
in the design as a guard.

Resets
------

Both resets are asynchronous at the pins and are synchronized inside the
core into their own clock, assertion and release alike. Every register that
a reset clears takes it synchronously, so a reset never lands between the
inputs of a memory port or of an AXI handshake.

.. list-table::
   :header-rows: 1

   * - reset
     - shortest assertion
     - clears
   * - ``rst_n``
     - 16 cycles of ``clk``
     - CTRL, the page and run tags, every crossing whose beat 0 has not left,
       the core side of the AXI bridge
   * - ``axi_aresetn``
     - 8 cycles of ``axi_aclk``
     - the AXI handshake and response registers, and the core side's
       request and completion flags

The tables keep their contents through both resets.

The edges below are counted from F, the rising edge of ``clk`` at which the
synchronizer first samples ``rst_n`` low, and from G, the rising edge of
``axi_aclk`` at which its synchronizer first samples ``axi_aresetn`` low.
F is the first rising edge of ``clk`` after the pin falls, and G the first
rising edge of ``axi_aclk``, unless the fall lies inside the setup and hold
window of that edge, when it may be the next one. A pin that moves exactly
at an edge lies inside the window. F+n is the nth rising edge of ``clk``
after F, and G+n the nth rising edge of ``axi_aclk`` after G. Every rising
edge of ``axi_aclk`` is also a rising edge of ``clk``, so F+1 can itself be
an ``axi_aclk`` edge. A release is counted in the same way from F' and G',
the edges at which the synchronizer first samples the pin high. A testbench
with ideal clocks that moves a pin between edges sees F and G at the first
edge after it. A value given for an edge is the one that the edge registers,
which the ports show in the cycle that the edge begins.

.. list-table:: Core reset (``rst_n``)
   :header-rows: 1

   * - edge
     - seen at the ports
   * - ``clk`` edge F+1
     - the last edge that can register a beat 0 (its beat 1 follows at F+2)
   * - ``clk`` edge F+3 and later, until results of a new crossing
     - ``res_valid``, ``res_data`` and ``res_beat`` are 0
   * - ``clk`` edges F+2 to F'+1
     - ``nbr_north_data[95:0]`` is 0, and ``[107:96]`` from F+3 to F'+2,
       because the cards of cycles F+2 to F'+1 are passed on as zeros
   * - first ``axi_aclk`` edge later than F+1, and every later edge until
       the release
     - no ready rises, which with ideal clocks is from the second rising
       edge of ``axi_aclk`` after the pin falls
   * - second ``axi_aclk`` edge later than F+1
     - every transfer taken and not yet answered is answered with SLVERR,
       which with ideal clocks is at the third rising edge of ``axi_aclk``
       after the pin falls
   * - first ``axi_aclk`` edge later than F'+1, and every later edge
     - a ready can rise again, which with ideal clocks is from the second
       rising edge of ``axi_aclk`` after the pin rises

A crossing whose beat 0 is registered at F+1 or earlier therefore leaves
whole, and a crossing whose beat 0 would come later gives no beat at all. A
ready that rose at the last ``axi_aclk`` edge at or before F+1 still
completes its handshake at the next edge, and that transfer is answered with
SLVERR. For example, with ``rst_n`` falling during cycle 9 of a crossing, F
is edge 9, the crossing's beats leave in cycles 11 and 12, the next crossing
gives none, and the outputs are 0 from cycle 13. With both clocks rising at
edge A0 of ``axi_aclk`` and ``rst_n`` falling 1 ns later, F+1 is the next
``axi_aclk`` edge A1. A ready can still rise at A1, none rises from A2 on,
and a transfer taken at A1 is answered with SLVERR at A3. A table write of a transfer answered with SLVERR has been done whole
or not at all. CTRL returns to 0, so ``res_valid`` stays low after the
release until software sets ``run`` and a crossing has been taken with it.

.. list-table:: AXI reset (``axi_aresetn``)
   :header-rows: 1

   * - edge
     - seen at the ports
   * - ``axi_aclk`` edge G+1
     - the last edge at which a ready can rise. The transfer is dropped at
       G+2 and gets no response.
   * - ``axi_aclk`` edge G+2 and later, until the release
     - every AXI output is 0 and no ready rises
   * - ``axi_aclk`` edge G'+2 and later
     - a ready can rise again

A reset of the AXI domain alone drops any transfer in flight and gives no
response for it. The core side forgets the request, so no stale response
follows the reset. A table write of the dropped transfer has either been done
whole or not at all, and so has a dropped CTRL write: CTRL holds either its
old value or the value of that write, and otherwise keeps its value. The
crossings run on.

Once both resets are released, the slave takes a transfer within 8 cycles of
``axi_aclk`` of the later release. A transfer presented in the first cycle after the release is
held off by ``awready`` or ``arready`` until then, and completes normally.

Test
----

``scan_mode`` high holds every clock gate open and takes both resets straight
from their pins. ``scan_en`` high selects the shift path of every scan
flip-flop. In ``func`` mode both are 0. Each of the 40 chains runs from
``scan_in[i]`` to ``scan_out[i]``. A lockup latch joins segments of
different clocks inside one chain.

Ports of ``ecal_part``
----------------------

The partition's timing is given from the card at its card ports in cycle t.
All its registers are clocked by ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - side
     - function
   * - ``card_data``
     - in
     - 384
     - east
     - the card, cell c at [12*c +: 12]
   * - ``card_first``, ``card_valid``
     - in
     - 1 each
     - east
     - card A; card valid
   * - ``top_row_out``
     - out
     - 96
     - north
     - in cycle t+1: the top row of the card of cycle t, zeros for an
       invalid card, cell x at [12*x +: 12]
   * - ``right_col_out``
     - out
     - 48
     - north
     - in cycle t+2: the right column of the card of cycle t, zeros for an
       invalid card, cell (7, y) at [12*y +: 12]
   * - ``left_col_in``
     - in
     - 48
     - north
     - the left column for the card of cycle t, taken at the end of cycle
       t+1, cell (-1, y) at [12*y +: 12]; ignored for card A
   * - ``row_below_in``
     - in
     - 96
     - south
     - the row below for the card of cycle t, taken at the end of cycle t+1
   * - ``corner_in``
     - in
     - 12
     - south
     - the corner for the card of cycle t, taken at the end of cycle t+1;
       ignored for card A
   * - ``eg_sum``
     - out
     - 12
     - west
     - in cycle t+6: the sum of the highest cluster, 0 if none
   * - ``eg_position``
     - out
     - 5
     - west
     - in cycle t+6: its position
   * - ``eg_electron``
     - out
     - 1
     - west
     - in cycle t+6: its label, 1 for an electron (0 when the sum is 0)
   * - ``eg_card_b``
     - out
     - 1
     - west
     - in cycle t+6: 1 for card B
   * - ``pi0_sum``
     - out
     - 13
     - west
     - in cycle t+8: the pi0 E_T, 0 if none
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - west
     - clock; reset, active low and synchronous, already synchronized in
       ``calo_core`` (see below)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - west
     - scan; the partition has no clock gate and no reset synchronizer, so
       it needs no ``scan_mode``

The core level wires ``top_row_out`` of partition p to ``row_below_in`` of
partition p+1, bits [47:36] of ``right_col_out`` of partition p to
``corner_in`` of partition p+1, and ``right_col_out`` of each partition to its
own ``left_col_in``, with repeaters alone between.

The partition's datapath registers have no reset. Let cycle r be the first
cycle with ``rst_n`` low. While it stays low, the input stage takes every
card as invalid, so ``top_row_out`` is zero from cycle r+1 and
``right_col_out`` from cycle r+2. The neighbor registers keep taking ``row_below_in``,
``corner_in`` and ``left_col_in`` as they arrive. Where the row below and the
corner are zero, ``eg_sum``, ``eg_position`` and ``eg_electron`` are zero from
cycle r+7 at the latest and ``pi0_sum`` from cycle r+9. That is the case in
partitions 1 to 3, whose row below and corner come from the partition below,
itself in reset. Partition 0 takes them from ``nbr_south_data``, so while the
board below drives cells that are not zero, its ``eg_*`` and ``pi0_sum``
outputs carry the clusters that those cells form, electron labels included.
``eg_card_b`` follows ``card_first`` in every partition. The core level drops
every crossing that is in flight or taken during its reset, so none of these
outputs reaches the results.

ECO: electron rule
------------------

The late electron rule replaces the label: a cluster is an electron when at
least one of its four cells has its SPD bit set and at least two of them have
their PS bit set. It is applied as an ECO to the signed-off partition and
changes nothing else at the ports.

ECO: saturation flag
--------------------

A second late change adds a sticky flag to STATUS. It is applied as an ECO to
the core level's routed layout, on top of the electron rule, and changes
nothing else at the ports: the ports, the other registers, the results and
the AXI responses stay as the sections above give them. It amends the STATUS
row of the Register map section as follows. Bit 0, ``switching``, is
unchanged, and bits [31:2] read 0.

.. list-table:: STATUS with the saturation flag
   :header-rows: 1

   * - bit
     - name
     - access
     - function
   * - 1
     - ``saturated``
     - read, write one to clear
     - 1 once a result beat has left the ports holding a candidate word whose
       E_T was saturated. Reset value 0
   * - 0
     - ``switching``
     - read
     - as in the Register map section

A candidate word is saturated when its full-width E_T (12 bits for electrons
and photons, 13 for pi0 and hadrons, see Candidates) is above 1023, so that
its field [9:0] holds 1023 by saturation (see Results). A word whose full
E_T is exactly 1023 is not saturated, and an absent word (all zeros) never
is. Every word of both beats counts: the electrons and photons of beat 0 and
the pi0 and hadrons of beat 1.

The flag lives in the ``clk`` domain. The edges below are rising edges of
``clk``. A beat registered at edge E is the one that the ports show in the
cycle that E begins, as in the Resets section.

.. list-table:: Edges of the saturation flag
   :header-rows: 1

   * - event
     - edge
     - effect
   * - set
     - the edge E that registers a beat with ``res_valid`` high and at
       least one saturated word
     - the flag is 1 from E on, and reads 1 in the cycle that the beat is
       at the ports
   * - clear
     - the edge C between the ``axi_aclk`` edge that completes the
       handshake of a write to STATUS (``0x0004``) and the next
       ``axi_aclk`` edge, at which ``s_axi_bvalid`` rises
     - when ``s_axi_wstrb[0]`` and ``s_axi_wdata[1]`` of the write are both
       set, the flag is 0 from C on, unless a beat registered at C sets it.
       A write with either of them clear leaves the flag as it is. The
       write is answered OKAY and its other bits are ignored
   * - set and clear at one edge
     - a beat registered at C that sets the flag, and a clearing write whose
       edge is C
     - the flag stays 1, because the set wins
   * - read
     - the edge R between the ``axi_aclk`` edge that completes the
       handshake of a read of STATUS and the next ``axi_aclk`` edge, at
       which ``s_axi_rvalid`` rises
     - ``s_axi_rdata[1]`` is the flag as it stands in the cycle that ends at
       R, so it counts the beats registered before R and not one registered
       at R
   * - core reset
     - from F+2 (see Resets), while the synchronizer holds the reset and
       after its release until a beat sets the flag
     - the flag is 0, whatever the beats registered at F+1 and F+2 hold
   * - AXI reset
     - any
     - none, since ``axi_aresetn`` leaves the flag as it is. A clearing
       write that the AXI reset drops has either cleared the flag at its
       edge C or left it, as a dropped CTRL write does (see Resets)

A beat with ``res_valid`` low never sets the flag, so the beats of a
crossing taken with ``CTRL.run`` clear never set it, since ``res_valid``
and ``res_data`` are 0 for them. The flag is sticky: once set, only a
clearing write or a core reset takes it back to 0. Edge C of a write and R
of a read are one period of ``clk`` after the handshake completes, because
every ``axi_aclk`` edge is also a ``clk`` edge and the slave handles one
transfer at a time. A read answered with SLVERR, as during a core reset,
returns 0 (see Responses).
