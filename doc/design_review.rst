.. ==================================================================
.. design_review.rst   review findings and their coverage
.. ==================================================================

====================================
Ozieri-HFE design review findings
====================================

1. Findings
===========

The plan was reviewed twice before design work, by reviewers who had no
part in it. Each finding below was worked as a concrete case. The fix is
in the block specification, and the test column names the testbench run
(``+test=NAME``) or the protocol model that covers it. The status of each
run is in the README.

.. list-table:: Table 1. First review
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - a write-back drains between a same-flow fetch's bank read and its R2 mux, so the mux takes the stale bank word
     - no drain while a fetch of the flow is in R1 or R2 (specification 5.3)
     - ``gaps`` (gaps 1 to 8), context pipeline model
   * - DR-2
     - serious
     - the stall on a full write-back buffer came five write-backs late and a context was lost
     - the hold is raised by the write-back that finds the buffer full, and stops fetches (specification 5.3)
     - ``one_bank``, context pipeline model
   * - DR-3
     - serious
     - a same-flow segment one or two beats behind found only the old context at R2
     - each context part is forwarded from a four-deep history at the stage that makes it (specification 4.2)
     - ``gaps``, context pipeline model
   * - DR-4
     - serious
     - macro read data lost under stalls, extra passes and ring template writes
     - ungated capture register plus a held R2 copy; template data captured at R4; ring writes in their own bubble (specification 5.2, 7.4)
     - ``backpressure``, ``passes``, ``ring``
   * - DR-5
     - serious
     - every header of a flow parsed with one template
     - type byte and type map choose each header's template (specification 2.4)
     - ``workload``, ``random``
   * - DR-6
     - serious
     - a context initialization undone by the buffer
     - the initialization is a one-beat segment of its flow and replaces the buffer entry (specification 7.4)
     - ``ctxinit``, context pipeline model
   * - DR-7
     - serious
     - ring handshake with separate resets lost, replayed or invented commands
     - both ends of the crossing reset while either reset is asserted; holding register without reset (specification 7.3)
     - ``handshake``, ring command model
   * - DR-8
     - serious
     - asynchronous reset assertion made the ports unsafe
     - synchronized assertion; ready and valid fall one cycle early (specification 6.2)
     - ``resets``, four-state reset simulation
   * - DR-9
     - serious
     - extra passes used up the latency reserve
     - lane contention defined; one cycle for each extra pass (specification 4.3)
     - ``passes``, ``workload`` (``latency_cycles``)
   * - DR-10
     - minor
     - the rate workload allowed multi-pass windows
     - the workload holds at most L fields of one header in a window
     - ``workload``
   * - DR-11
     - minor
     - one flow held two buffer entries
     - a write-back replaces the flow's entry
     - ``gaps``, context pipeline model
   * - DR-12
     - minor
     - a macro power in the limits was added to its Liberty power
     - no macro power in the limits
     - sign-off power and IR checks, run r12 (each macro 3.10 mW from its Liberty on the workload, above the assumed figure)

.. list-table:: Table 2. Second review
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - serious
     - back-to-back 64-byte PDUs of one flow: the next header's start was made one stage after the following beat needed it
     - PDU length and next header start computed in R3 as a one-cycle loop (specification 2.4, 4.2)
     - ``gaps`` (full 64-byte PDUs back to back)
   * - SR-2
     - serious
     - counting segment ends as credits halved the rate of one-beat segments
     - credits count only buffer entries; a full buffer holds R0 to R6 (specification 5.3)
     - ``workload`` (one-beat segments over four banks), ``one_bank``
   * - SR-3
     - serious
     - a context initialization lost while its flow had a segment open
     - the bubble is admitted only between segments (specification 7.4)
     - ``ctxinit``
   * - SR-4
     - serious
     - a segment three beats behind missed the new parse state
     - histories four deep, covering one to three beats behind (specification 4.2)
     - ``gaps`` (flows A, B, C, A)
   * - SR-5
     - serious
     - a held R2 took the captured data of the beat behind it
     - separate R1 capture and R2 copy registers (specification 5.2)
     - ``gaps`` (flows 0 and 4 behind a window that needs more passes)
