==============================
dcr_bank units and their wiring
==============================

The top ``dcr_bank`` is flat in layout but kept in units in the RTL. This
note fixes the instance names, which the flow scripts find by pattern, and
the signals between units. Core-domain units run on the core tree clock and
the synchronous active-high reset ``rst`` from ``u_rst_core``. The
behaviour at the ports is in *dcr_bank ports, registers and outputs*.

Instances
=========

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - content
   * - ``u_occ_core``, ``u_occ_ts``
     - ``dcr_occ``
     - clk_core, clk_ts
     - clock controller at the tree root
   * - ``u_pclk_mux``
     - ``dcr_pclk_mux``
     - pclk
     - pclk test mux and gate
   * - ``u_rst_core``, ``u_rst_ts``, ``u_rst_p``
     - ``dcr_reset_sync``
     - each domain
     - reset synchronizers
   * - ``u_intake``
     - ``dcr_intake``
     - core
     - lane port registers, steering, ``u_queue0`` and ``u_queue1``
       (``dcr_queue``)
   * - ``u_pipe0``, ``u_pipe1``
     - ``dcr_filter``
     - core
     - filter pipeline of even and odd flows, RAM wrappers ``u_state_lo``,
       ``u_state_hi``, ``u_config``, the flow flags and the holdover ages
   * - ``u_fw0``, ``u_fw1``
     - ``dcr_fw_write``
     - core (RAM read on ts)
     - frequency-word write queue and RAM wrapper ``u_ram``
   * - ``u_time_ts``
     - ``dcr_time_ts``
     - ts
     - local count, Gray register, time-valid, ``ts_sync`` port register,
       epoch capture and sending side of its handshake
   * - ``u_time_core``
     - ``dcr_time_core``
     - core
     - Gray synchronizers and decode, ``NOW``, ``TVC``, epoch receiving side
   * - ``u_nco``
     - ``dcr_nco``
     - ts
     - NCO bank, phase RAM wrappers ``u_phase0`` and ``u_phase1``, mapper
       port registers
   * - ``u_apb``
     - ``dcr_apb``
     - pclk
     - APB port registers, ``ID``, requesting side of the handshake
   * - ``u_regs``
     - ``dcr_regs``
     - core
     - answering side of the handshake, global registers, counters, bitmap
       reads, commands, the initialization sweep and the ready level

Every RAM wrapper is ``dcr_ram_2p`` with the macro instance ``u_macro``.

Signals between units
=====================

Widths are in brackets. A pipeline holds flows of one parity, so its flow
index is ``flow[7:1]`` (7 bits), which is also the RAM row.

Intake to pipeline p (p = 0, 1), cycle 2, combinational from the queue
head or the bypass:

* ``cand_valid``, ``cand_row[6:0]``, ``cand_stamp[47:0]``,
  ``cand_bytepos[11:0]`` from ``u_intake``
* ``slot_busy`` to ``u_intake``: a command takes this cycle, so the
  candidate is not issued and stays at the head
* ``queue_drop[1:0]`` from ``u_intake``: descriptors dropped this cycle
  (0 to 2), counted in ``u_regs``

Regs to pipeline p (command):

* ``cmd_valid``, ``cmd_kind[2:0]``, ``cmd_row[6:0]``, ``cmd_data[39:0]``
  held by ``u_regs`` until ``cmd_issue``
* ``cmd_issue`` (pulse, the command's issue cycle), ``cmd_done`` (pulse,
  result ready), ``cmd_rdata[31:0]`` from the pipeline
* kinds: 0 gains write, 1 delay write, 2 gains read, 3 delay read,
  4 frequency read, 5 activate, 6 deactivate

Time to pipelines and write queues: ``now[47:0]``, ``tvc``,
``epoch[47:0]``, ``epoch_ok``, ``acq_clear`` (pulse in the cycle after
an epoch change or ``tvc`` falling).

Regs to pipelines: ``lock_n[1:0]``, ``lock_tol[11:0]``,
``hold_shift[2:0]``, ``init_busy``, ``init_row[6:0]``.

Pipeline p to regs: ``count_stamp``, ``count_window``, ``count_idle``
(pulses), ``locked[127:0]``, ``holdover[127:0]``, ``active[127:0]``
(bit r for flow ``2r + p``).

Pipeline p to write queue p, in cycle 10: ``word_valid``,
``word_row[6:0]``, ``word_data[40:0]`` (``{ACT, F}``), ``word_slot[17:0]``
(S).

Write queue p to NCO (read port on clk_ts): ``rd_en``, ``rd_row[6:0]``
from ``u_nco``, ``rd_data[40:0]`` to ``u_nco`` one clk_ts cycle later.

Time: ``u_time_ts`` gives ``count[47:0]`` to ``u_nco``, and
``gray[47:0]``, ``time_valid``, ``epoch_req``, ``epoch_data[47:0]`` to
``u_time_core``, which returns ``epoch_ack``.

Regs: ``core_ready`` (level) to ``u_nco`` (synchronized there) and to
``u_intake``, ``core_busy`` (level, 1 in reset or before ready) to
``u_apb`` (synchronized there). APB handshake: ``apb_req``,
``apb_write``, ``apb_addr[11:2]``, ``apb_wdata[31:0]`` from ``u_apb``;
``apb_ack``, ``apb_rdata[31:0]``, ``apb_err`` from ``u_regs``.
