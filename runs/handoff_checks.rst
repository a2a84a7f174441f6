Hand-off views against the final layout
=======================================

We built the hand-off views from the routed layout of commit e8f38a8 with ``make handoff``, committed the LEF, the
pin order and the six timing models to ``views/`` with ``make handoff-views``, and then ran the two checks that
hold them to the layout, ``make check-lef`` and ``make check-timing-model``, and sign-off's rebuilt check alone
(``signoff run signoff/pbuf.toml --only rebuilt``). The layout was not redone. Make was given ``THREADS=8``, the
count that the layout's content stamps hold, and ``PNR`` a command line with 4 threads.

Results
-------

.. code-block:: text

   handoff: 15 views, 1556 LEF pins equal to the netlist's ports
   check_lef: PASS (1556 signal pins, 51 grid straps, die 365.418 x 182.79 um: size, pins, supply straps, obstructions and pin order agree)
   ok views/pbuf_func_SS.lib (pbuf): 6174 figures, worst 0.97 ps (qm_rd_bank[6] setup fall from clk)
   ok views/pbuf_func_TT.lib (pbuf): 6174 figures, worst 0.52 ps (qm_rd_bank[6] setup fall from clk)
   ok views/pbuf_func_FF.lib (pbuf): 6174 figures, worst 0.52 ps (scan_out[6] late rise from clk)
   ok views/pbuf_shift_SS.lib (pbuf): 6206 figures, worst 0.97 ps (qm_rd_bank[6] setup fall from clk)
   ok views/pbuf_shift_TT.lib (pbuf): 6206 figures, worst 0.52 ps (qm_rd_bank[6] setup fall from clk)
   ok views/pbuf_shift_FF.lib (pbuf): 6206 figures, worst 0.52 ps (scan_out[6] late rise from clk)
   check_timing_model: PASS (6 views, 37140 figures within 2 ps)
   PASS  rebuilt      8 of 8 items passed, 19 s

With the built text views removed, a second ``make handoff`` gave the same bytes in all eight committed views and
in the bus plan table, and a model written on 2 threads equalled the one written on 4.

The flat runs also give the clock arrival at the registers, midway between early and late, which
``doc/integration.rst`` quotes:

.. code-block:: text

   SS  clk registers 15774 min 245.9 mean 292.6 max 325.5 port_registers 1612 min 264.1 mean 277.4 max 299.0
   SS  ring_clk registers 187 min 56.9 mean 57.7 max 58.5 port_registers 98 min 56.9 mean 57.7 max 58.5
   TT  clk registers 15774 min 184.5 mean 220.2 max 244.1 port_registers 1612 min 199.3 mean 210.2 max 224.7
   TT  ring_clk registers 187 min 43.3 mean 44.1 max 44.9 port_registers 98 min 43.4 mean 44.1 max 44.9
   FF  clk registers 15774 min 149.2 mean 179.6 max 200.0 port_registers 1612 min 162.9 mean 172.5 max 184.3
   FF  ring_clk registers 187 min 35.7 mean 36.7 max 37.7 port_registers 98 min 35.8 mean 36.7 max 37.5

The bus plan check on the placed design, which the hand-off table reports, ended ``check_bus_plan: FAIL (18)``,
with 412 nets over the keep-out on M6 and every bus within its repeater budget.

How the models are read
-----------------------

The first comparison failed on nearly every output, where the model was some 20 ps early on the late arc and 20 ps
late on the early one (``egr_data``). Flat timing without derates matched the model within 1.5 ps, so the writer leaves the derates out of
its delay arcs and keeps them in its setup and hold tables. That is right for a chip that derates the block's cell
like any other, and the check now scales the clock-to-output arcs by the SDC's cell derates. The remaining gap, up
to 22.6 ps on ``scan_out[7]``, came from the load. The model's load index starts at the output pin's own
capacitance (3.59 fF on ``ring_out_data[11]``, for one), which stands for the block's wire to the port, and the timer adds it to the load. Read
at the port load plus that capacitance, every output agreed within 1 ps.

The writer also leaves out the SDC's maximum delays on the resets and scan ports and its exceptions to ports, so the
flat run drops them as well and the chip has to apply them itself.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outputs at SS, functional (3,076 figures)
     - Worst difference
     - Figures off by over 2 ps
   * - model as written
     - 59.1 ps
     - 3,047
   * - with the cell derates
     - 22.6 ps
     - 474
   * - and the pin capacitance in the load
     - 0.94 ps
     - 0

Bad inputs
----------

Each check was run once on a copy of the views with one fault, and failed:

.. code-block:: text

   LEF, ing_data[0] moved two M4 tracks up its edge:
     pin ing_data[0]: shape [('M4', 0, 137472, 84, 137496)], placed [('M4', 0, 137376, 84, 137400)]
     check_lef: FAIL (1 differences from the final DEF; ...)
   pin order, qm_rd_bank[0] and qm_rd_bank[12] given each other's place:
     pin order: qm_rd_bank[0] is north 368, placed ('north', 367)
     check_lef: FAIL (2 differences from the final DEF; ...)
   LEF, the M3 obstruction south of the keep-out left out:
     M3: obstructions leave part of the block outside the keep-out open
     check_lef: FAIL (1 differences from the final DEF; ...)
   pbuf_func_SS.lib, the late rising clock-to-output of egr_data[0] 10% slower:
     egr_data[0] late rise from clk: model 518.17, flat 471.08 ps
     check_timing_model: FAIL (1 of 6 views, tolerance 2 ps)
   pbuf_func_TT.lib, one line made unreadable:
     FAIL .../pbuf_func_TT.lib: unexpected "input" after "direction" (token 259260)
   a folder without views:
     check_lef: FAIL, cannot read .../pbuf.lef: No such file or directory
     check_timing_model: FAIL (6 of 6 views, tolerance 2 ps)

Sign-off's timer
----------------

The models are compared with the layout tool's own flat timing. As a cross-check outside the make target, we also
timed the SS functional case flat in OpenSTA on the same netlist and SPEF. Of 9,244 figures, all but 17 agreed
within 1 ps. The 17 are hold at ``qm_free_valid`` inputs, where OpenSTA reads up to 16 ps less than the model asks
(``qm_free_valid[9]``, falling, 192.2 against 176.2 ps), so the model is the pessimistic one there.

Not checked
-----------

- The abstract's obstructions over the keep-out are not compared with the block's M6 and M7 wires, and no chip
  route has tried the abstract.
- The models are compared at one operating point only (ideal input edges, 10 fF at outputs). Their other table
  points, pin capacitances, transition limits, minimum periods and clock-pin arcs are the writer's, unchecked.
- The other five corner and mode cases were not timed in OpenSTA.
- The bus plan table reports the placed design, since the bus plan check reads ``place.def``.
