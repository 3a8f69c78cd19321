Configuration and time-of-day schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle *w* is the cycle in which a request's last word is accepted. A request
is judged in *w + 1*. Requests to the identity, status and BIST registers,
and every rejected request, put response word 0 on ``cfg_out`` in *w + 3*,
and accepted requests to the time of day in *w + 4*. Word 1 follows in the cycle after word 0 is accepted. Counter and
context requests are raised in *w + 2* and held until acknowledged, and word
0 leaves in the cycle after the last acknowledgement, which for a context
write means after every lane's copy has been written. ``cfg_in_ready`` is low
while the core is in reset and until the cycle after initialisation has
finished, and from *w + 1* until the cycle after response word 1 is accepted.
A packet is always taken up to the word with ``cfg_in_last``, whatever its
length.

The configuration port raises ``tod_write`` in *w + 1* and ``tod_read`` in
*w + 2*. The time-of-day counter decodes every access into registers
beside itself and acts on it one cycle later, because the port's registers
lie across the die from the counter. The port holds the request's address
and data until its response has gone. A load command is applied at
the end of *w + 2*. The counter holds the load values in *w + 3*, and the
lane copies show the new time from *w + 4*. A step is held for one more
cycle in a register of the counter and is applied at the end of *w + 3*. The
counter holds its previous value plus the increment plus the step in
*w + 4*, and the lane copies show the new time from *w + 5*. The step
register keeps the configuration port's data register, which also drives
the context memories and carries their hold buffers, off the path through
the nanoseconds adder. A new increment is first added
at the end of *w + 3*. A read of the seconds returns the counter's seconds
of *w + 3* and captures its nanoseconds and fraction in the same cycle.
Reads of addresses 1 and 2 return the last capture, which is 0 after reset.
The counter holds the value read in a read register of its own from the end
of *w + 3*, and the configuration port's response word takes it from there,
so no combinational path runs from the port's address register through the
counter and back. The adder forms the plain sum and the sums wrapped by
plus 10\ :sup:`9`, minus 10\ :sup:`9` and minus 2 x 10\ :sup:`9` side by
side, and their signs pick the result, so no compare follows an add. The sum reaches
2 x 10\ :sup:`9` + 254 ns when a step of 999,999,999 ns meets nanoseconds
near 10\ :sup:`9`, which carries two seconds.
