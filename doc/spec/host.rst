Register port
=============

The register port connects the host to every register of the block and, through an indirect window, to the four memories. It is split at the clock boundary. ``u_host`` (module ``vif_host``) runs on clk_host and holds the pin registers, the handshake, the window select and pointer and the host's side of the crossings. ``u_regs`` (module ``vif_regs``) runs on clk_core and performs each access. It holds the global registers at 0x000 to 0x00F, drives the register bus to the units and passes window accesses to ``u_trn``. ``u_host`` is placed on the south edge, east of the PLL keep-out, next to the host pins, and ``u_regs`` in the centre, among the units whose registers it serves (see the floorplan section).

What the host sees at the ports, the register map and the order of competing requests are given in the interface document.

Host side
---------

``host_req`` goes straight into a reset flop (``req_q``). ``host_we``, ``host_addr`` and ``host_wdata`` go straight into capture flops that have no reset and sit on a clock gate. The gate opens for one cycle when a request is seen in the idle state and the synchronized done level is low. In the same cycle the capture flops also copy the window select and pointer, so each access carries the window position it started with.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - State
     - Leaves when
     - Action on leaving
   * - ``IDLE``
     - ``req_q`` is high and the synchronized done is low
     - capture the request, raise the core request
   * - ``REQUEST``
     - the synchronized done is high
     - drop the core request, raise ``host_ack``, load ``host_rdata`` on a read, update the window
   * - ``ACKNOWLEDGE``
     - ``req_q`` is low
     - drop ``host_ack``

The window registers change only on leaving ``REQUEST``. A write to 0x100 or 0x101 loads the select or the pointer, and an access to 0x102 sets the pointer to the copied pointer plus one. The pointer therefore advances exactly once for each data access, however long the host holds its request after ``host_ack``.

The core request falls as soon as done has been seen, not when the host drops ``host_req``. A core reset after that point therefore finds no request and repeats nothing.

Core side
---------

The core request passes a two-flop synchronizer. In ``IDLE`` a high synchronized request loads the access (we, address, data, select and pointer) into core flops, and the sequence below runs. The flops that lead to the units and to ``u_trn`` are these core flops, so nothing that the host side does later can move an access that has started.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Work
   * - ``HOLD``
     - The first eight cycles after reset, in which no access starts.
   * - ``DECODE``
     - Own registers are read or written here. A bus access sets ``reg_addr`` and ``reg_wdata`` and pulses ``reg_wr`` for a write. A data access pulses ``mem_req``. Reads of 0x100 and 0x101 return the copied select and pointer. Any other address completes with 0.
   * - ``BUS_WAIT``
     - Two cycles. The OR of all units' ``reg_rdata`` is sampled at the end of the second, two cycles after ``reg_addr`` was set.
   * - ``MEMORY``
     - Waits for ``mem_done`` from ``u_trn``, which is registered on arrival together with ``mem_rdata``.
   * - ``FINISH``
     - Raises done and loads the read-data register, but only if the synchronized request has stayed high since the access was loaded. Otherwise it returns to ``IDLE`` without done.
   * - ``DONE``
     - Holds done until the synchronized request is low.

A flag records any cycle in which the synchronized request was low during the access. An access whose request fell always runs to its end, because a window access already handed to ``u_trn`` cannot be withdrawn, and then ends without done. The core does not wait for the request to be low again at that point, because the flag already shows that it fell. A new request from the host can then start at once.

The read-data register (``rdata_q``) has no reset. It changes only in ``FINISH`` of a read whose request stayed high, so it holds from done until the request falls and through any core reset.

Clock gates
-----------

Most core flops load once per access, so they sit on clock gates (``vif_clock_gate``). The test enable of every gate is ``scan_en_i``, which is tied to the block's ``scan_en``. Every register behind a gate keeps its asynchronous reset, and every one except ``rdata_q`` resets to 0.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Gate
     - Enable
     - Registers
   * - ``u_cg_capture``
     - ``IDLE`` and the synchronized request
     - we, address, data, select and pointer (55 bits)
   * - ``u_cg_bus``
     - ``DECODE`` of a bus address (0x010 to 0x0FF)
     - ``reg_addr`` and ``reg_wdata`` (42 bits)
   * - ``u_cg_result``
     - ``DECODE``, ``BUS_WAIT`` or ``MEMORY``
     - result (32 bits)
   * - ``u_cg_read``
     - ``FINISH`` of a read whose request stayed high
     - ``rdata_q`` (32 bits)
   * - ``u_cg_return``
     - ``mem_done`` from ``u_trn``
     - the registered ``mem_rdata`` (32 bits)

Except for ``u_cg_result``, each enable is the exact load condition of its registers, and the registers take their inputs at every gated edge. The exact load condition of the result needs an address compare, which is too deep for a gate enable, because the gate's clock pin is reached earlier in the tree than the flops. So that gate opens in every cycle of its three states, and the result keeps its selection with a hold. The enables are built from flops that reset, so each one is known from the first clock edge in reset. The global registers, the status and interrupt flags, the state and the pulse flops stay on the free clock. The global registers are 10 flops, which is too few to pay for a gate.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - Direction
     - Scheme
   * - ``u_host.core_req_q``
     - to clk_core
     - two-flop synchronizer in ``u_regs``
   * - ``u_host`` capture flops (we, address, data, select and pointer copies)
     - to clk_core
     - qualified by the synchronized request, loaded one clk_host cycle before it rises and held until done is seen
   * - ``u_regs.done_q``
     - to clk_host
     - two-flop synchronizer in ``u_host``, reset value 1
   * - ``u_regs.rdata_q``
     - to clk_host
     - qualified by the synchronized done
   * - ``u_regs.irq_q``
     - to clk_host
     - two-flop synchronizer in ``u_host``, then ``host_irq`` from a flop

The done synchronizer resets to 1. After a host reset the host side therefore treats done as high until it has sampled the real level, and it cannot start a request while a done that belongs to the dropped access is still on its way.

The read data must stay still from done until the host has sampled it. Only a core reset can bring a new value early, when a read is repeated after release. ``u_regs`` starts no access in the first eight cycles after its reset, so the earliest such load comes 13 clk_core cycles (120 ns) after done rose: one cycle to assert the reset, one in reset, eight of hold (which covers the request synchronization) and three of the access. The host side samples the word at most three clk_host cycles after done rises, which is 60 ns at the nominal clock and stays below 120 ns for any clk_host period up to 40 ns.

Latency
-------

An access costs two clk_host cycles to reach the core request, two or three clk_core cycles of synchronization, the core sequence, and two or three clk_host cycles for done to return and raise ``host_ack``. The core sequence from the synchronized request to done is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - clk_core cycles
   * - global register, window select or pointer, unmapped address
     - 3
   * - unit register on the bus, read or write
     - 5
   * - memory window
     - 5 plus the cycles from ``mem_req`` to ``mem_done`` in ``u_trn`` (6 to 13 without a load burst, at most ``EQ_TAPS`` + 13 with one)

At the nominal clocks a global register access takes about 150 ns from ``host_req`` to ``host_ack``. The first access after a core reset waits up to six more clk_core cycles.

Model
-----

``model/vif/regs.py`` models the register port one access at a time: the global registers, the sticky status and interrupt, the window select and pointer with their auto-increment, and the effect of each reset. Window data and unit registers are reached through callbacks that the top model supplies. It does not model the crossing delay.

Verification
------------

The unit bench ``tb/units/host_tb.sv`` (file list ``tb/units/host.f``) connects ``u_host`` and ``u_regs`` through the two reset synchronizers to two register units on the bus and to four memories that complete each window access after a random wait. The memories check every write against the word and data that the host addressed. The bench keeps its own copy of every register and memory word and checks every read and, at the end, every memory word. Where a reset leaves two outcomes allowed, it accepts either and settles on the one that a later read shows. It also fails when a clock gate enable in ``u_regs`` is unknown at any clk_core edge after the core reset has fallen, which only the four-state simulator can show.

Each run (``+seed=N``, default 1) has three phases with a clk_host period of 6 to 10 ns, 20 ns and 10 to 32 ns against the 9.259 ns clk_core, and each phase runs these cases:

- Global registers, unit registers on the bus, unmapped reads and writes, the set_write pulse count and an ignored STANDARD code.
- Sticky status bits, write-1-to-clear (also with an event in the cycle of the clear), the interrupt mask, the enable and ``host_irq``.
- Window bursts across the end of the pointer range, read back.
- A write at pointer 100 whose request is held after ``host_ack`` while the core is reset, then a write that must land at 101.
- A host reset while a window write waits for its slot, and a sweep of host resets from 0 to 76 ns after such a request. The word written must be the one addressed, never word 0 of memory 0.
- A host reset while a read waits, then a write in the first cycle after release, and a sweep of host resets over a short read with a write and read-back after each. The write must be performed.
- Requests made during a core reset, which must be acknowledged only after release.
- 300 random accesses with core and host resets at random points, and an access in the first cycle after each reset ends.

The bench fails when the RTL is changed to send the live select and pointer to the core, to keep the core request until the host drops ``host_req`` while sending the live pointer, to raise done for a request that fell, to drop the done guard in ``IDLE``, to sample the register bus a cycle early or to let a clearing write win over a status event (each tried once on a copy). It cannot show the eight-cycle hold after a core reset, which guards a timing margin that a zero-delay simulation does not have. Runs with seeds 1 to 100 pass.
