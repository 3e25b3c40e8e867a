===========================================
Message model: the core's blocked flag
===========================================

The message model (``model/murphi/messages.m``) checked the register-port handshake with both
resets striking at any point.

With the rule that the core's ``blocked`` flag clears at the first synchronised low of the request,
the model found a request raised by the ``cfg_clk`` side during a core reset being performed after
the reset, because the request synchroniser still showed a low taken before the request rose.
The ``cfg_clk`` side, which had seen ``blocked``, then raised the request again, so with holds of 8
and 14 ``clk`` cycles the command was performed twice.

The fix holds ``blocked`` until a counter, loaded with 32 in every reset cycle, has run down, and
the synchronised request is low. The model passes with a hold of 15 or more and fails below. The
RTL uses 32 (Specification, section Register port).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - messages, old rule
     - --
     - --
     - command performed twice
   * - messages, hold of 32
     - 9,650,062
     - 26 s
     - pass
   * - pipeline (3 blocks)
     - 916,458
     - 113 s
     - pass

The counterexample became part of the bench's ``reset_min`` and ``core_reset`` runs.
