eco-3: error log ECO with stronger tag copies
============================================

Second attempt at the ECO's routing stage, on the build of run clean-7 (release 1.1's top
rebuilt from an empty ``build/``). The netlist stage's database of clean-7 was copied to a
scratch folder, and the routing stage and final report ran there on four threads from commit
d08308e, whose scripts differ from eco-1's in three ways.

Cause and fix
-------------

In run eco-1 the copy ``data_err_tag[6]`` missed setup at SS by 59.2 ps. The error event's
own path has +30.6 ps at SS on release 1.1 (sign-off's ``func`` constraints and the flow's
SPEF), so a copy that follows it must not lose more than that. On release 1.1's database we
changed the event's start register alone, and read the event path again:

.. list-table:: Event path at SS, start register changed on release 1.1's database
   :header-rows: 1

   * - Start register
     - Slack (ps)
     - With 9.2 fF more on QN (ps)
   * - ``SDFHx1_ASAP7_75t_L`` (as built)
     - +30.6
     - -28.9
   * - ``SDFHx4_ASAP7_75t_L``
     - +43.5
     - +21.5
   * - ``SDFHx1_ASAP7_75t_SL``
     - +46.1
     - not read
   * - ``SDFHx4_ASAP7_75t_SL``
     - +56.0
     - +38.2

Upsizing every repeater of the path by one size gained only 7.4 ps (two sizes lost 16 ps),
since the repeaters are already BUFx6f and BUFx12f in SLVT with about 33 um of wire each.
The extra 9.2 fF is what the copy's QN drove in eco-1, where it fed both its first repeater
and the scan input of the next copy. So the routing stage now:

- gives each new flop that starts a net along the event's path ``SDFHx4_ASAP7_75t_SL``;
- hands the scan chain on behind the copy's first repeater, so that its QN drives that
  repeater alone, as the event's register does;
- keeps one free site beside each new cell (``ERROR_LOG_CELL_PADDING``).

Results
-------

The netlist stage and the placement were as in eco-1 (581 nets with changed pins, 5,504 fill
cells removed, no start cell moved or resized). The held routes converged as before::

    route: 0 held nets released before it, 581 nets routed, result 262
    route: 95 held nets released before it, 199 nets routed, result 49
    route: 10 held nets released before it, 42 nets routed, result 42
    route: 4 held nets released before it, 24 nets routed, result 18
    [INFO FLW-0734] error log route: 392 cells added, 774 nets with new wires, 0 antenna nets, 2176 s

The padding of one site (54 nm) did nothing measurable: the first route left 262 violations
against 273 in eco-1, at the same places in the CSR block.

Timing, one corner a session with sign-off's ``func`` constraints on the flow's SPEF
(``make -f flow/eco/error_log_route.mk error-log-timing``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - eco-1 (ps)
     - eco-3 (ps)
   * - ``u_csr.event_tag[6]``
     - -59.2
     - +13.1
   * - ``u_csr.event_tag[1]``
     - -7.3
     - +29.7
   * - other tag copies
     - met
     - +37.3 to +57.2
   * - ``u_csr.event_pulse[1]`` (the event)
     - not read
     - +26.4
   * - worst setup at SS
     - -59.2
     - -8.6 (``u_csr.rsp_rdata[8]``)
   * - worst hold at FF
     - +4.3
     - +5.2

The tag copies now meet setup. Three bits of the CSR's read data (``rsp_rdata[8]``, ``[9]``
and ``[13]``, -8.6 to -3.4 ps) miss instead. Their path runs from the address decode through
seven copied read multiplexer gates, all in RVT as synthesis mapped them, while the base's
repair had put that path in SLVT::

    u_csr.capture_address[7]$_SDFFE_PN0P_/QN     98.2  614.9
    _22697_/Y (AND3x1_ASAP7_75t_R)              169.1  877.4   11 loads, 18.8 fF
    ...
    eco1_22798/Y (OA222x2_ASAP7_75t_R)           54.4 1139.4
    eco1_22801/Y (OA211x2_ASAP7_75t_R)           59.9 1267.8
    eco1_22804/Y (OA21x2_ASAP7_75t_R)            40.5 1375.1
    -8.6   slack (VIOLATED)

Repair with every net free
--------------------------

The 18 violations that the held routes left were cleared by one trial session on eco-3's
filled database: the router's repair passes (ripup of the nets with violations in each tile,
mode 0) with no net held::

    cleanup pass 0: 0 violations, 158 s
    cleanup: 22 nets with new wires, 161 s

That step joins the routing stage for the next run (eco-5), together with SLVT for the copied
cone gates.

What is open
------------

- Nets with new wires: 774 against the ceiling of 620 (missed, second attempt).
- The trial repair session was run by hand from a scratch script, so its database was not
  signed off; eco-5 runs it as a step of the stage.
- No sign-off run was made on eco-3's database.
