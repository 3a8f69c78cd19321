Counter update schedule
~~~~~~~~~~~~~~~~~~~~~~~

A lane raises ``req_valid`` in cycle *t + 1* for a start of packet accepted
in cycle *t*. The crossbar hands the request to the bank selected by
``req_index[4:3]``, which holds it in that lane's pending slot from cycle
*t + 2*. The bank grants one slot a cycle in round-robin order, starting after
the lane granted last (lane 0 first after reset). The arbitration cycle is
therefore *a = t + 2 + w*, with a wait *w* of 0 to ``LANES - 1`` cycles.

======== ==================================================================
Cycle    Bank
======== ==================================================================
*a*      Grant. Port A reads the word {mep[7:2], prio}.
*a* + 1  The macro delivers the word, registered beside the macro.
*a* + 2  The newest count of the word is taken from R (granted in *a* - 1),
         H1 (*a* - 2), H2 (*a* - 3) or else the read register. One is
         added for an update, the write value is taken for a
         configuration write, and the count is kept for a configuration
         read. The result is registered in R.
*a* + 3  R is written through port B, except for a configuration read.
         ``res_valid`` and ``res_count`` go to the lane. A configuration
         access is marked done.
*a* + 4  H1 holds the configuration result, and the bank raises
         ``cfg_done`` with ``cfg_count`` (H1) to the crossbar.
*a* + 5  The crossbar has registered the count of the bank that the
         request's index selects and raises ``cfg_ack`` with ``cfg_rdata``
         to the configuration port.
======== ==================================================================

H1 takes R and H2 takes H1 in every cycle. H1 keeps its word and valid bit,
and the match with H2 is registered one cycle early against H1, so H2 keeps
only its count. A port A read in cycle *a* of the word that R writes through
port B on the same edge returns an undefined word. H2 holds that update in
cycle *a + 2* and replaces it.

The configuration result passes through two registers on its way out
because the four banks of a direction lie up to 1.4 mm apart and the
configuration port sits in the south corridor. Each bank answers from its
own H1, and the crossbar takes the count of the bank that bits 4:3 of the
request's index select, held since the request, so no done signal fans out
across a quad and no path crosses the die from a bank select to the port's
response.

A configuration request seen in cycle *x* is registered in the crossbar and
pending from *x + 1*. The bank grants it in the first cycle *a* >= *x + 1*
in which none of its lane slots is full, so ``cfg_ack`` is high in *a + 5*
(*x + 6* at the earliest). With three lanes each sending at most one request
in four cycles, a bank always has a free cycle within four, so the access
waits only a few cycles. At four lanes a bank can be fully loaded, and then
the access waits until the load eases.

After reset the bank writes zero through port B into word *n* in cycle *n*,
for *n* = 0 to 511, and raises ``init_done`` in cycle 512. No slot is granted
before then.

Context store schedule
~~~~~~~~~~~~~~~~~~~~~~

The store has one read register, so ``tx_data``, ``rx_data`` and
``cfg_rdata`` are valid only in the cycle given below. *x* is the first cycle
with ``cfg_read`` or ``cfg_write`` high. A free cycle has no egress read, no
ingress read and no deferred ingress read. With starts of packet four cycles
apart, the first free cycle *y* is never later than *x + 2*.

=========================== =========== ====================================
Access, strobe in cycle *c* Macro cycle Result
=========================== =========== ====================================
Egress read                 *c*         ``tx_data`` in *c + 2*
Ingress read alone          *c*         ``rx_valid``, ``rx_data`` in *c + 2*
Ingress read with egress    *c + 1*     ``rx_valid``, ``rx_data`` in *c + 3*
Configuration read          *y*         ``cfg_ack``, ``cfg_rdata`` in *y + 2*
Configuration write         *y*         ``cfg_ack`` in *x + 3*
=========================== =========== ====================================

Every lane's store acknowledges a broadcast write in the same cycle. After
reset the store writes zero into word *n* in cycle *n*, for *n* = 0 to 255,
and raises ``init_done`` in cycle 256.
