.. ===========================================================================
.. mutants.rst : mutants that survived the testbench
.. ===========================================================================

===========================
Record: Surviving Mutants
===========================

``signoff run signoff/rmsc.toml --only lock,design,bench,coverage,mutants``
(``make signoff-function``, in the CI run of commit 788ec07) on the RTL of
commit 69e76bb caught 26 of 30 mutants over all modules (bar 26) and 19 of
20 in control logic (bar 14), and coverage passed its three items (99.8% of
lines, 98.1% of branches). Ten more mutants were set aside by the tool's
rule (idle SRAM pins, unused reads, scan mode). Five survived, the same five
changes that survived on the RTL of commit 0453b21 and on the frozen RTL of
commit 8fcbfa0, where the write flag's mutant was number 7:

==========  =====================================================  ===========================================
Mutant      Change                                                 Reason it survives
==========  =====================================================  ===========================================
5           ``u_wint.pipeline_enable`` stuck at 1                  clock-gate enable held on: the white-plane
                                                                   registers also clock while idle, and no
                                                                   output changes; it costs power only
29          ``u_regs.write_request`` never reset                   the request flag is loaded at every edge,
                                                                   and ``reset_delayed_n`` and ``reset_n``
                                                                   keep it off the port until the fifth cycle
                                                                   after the release, so its reset shows at
                                                                   no port
12          clock inverted at the apply clock gate's CLK pin       in a zero-delay simulation the apply
                                                                   stages then capture half a cycle early and
                                                                   every output is the same
24          one constant bit of the divisor scale in solver B      undecided; the added ``contrast`` frame
            (``scale_shift = bit_index - 15``)                     drives every divisor bit length that a
                                                                   4-quad window can reach (up to 28 bits),
                                                                   and it still survives, so the mutated
                                                                   branch is most likely one of the lengths
                                                                   29 to 34 that no input reaches
100         ``u_qstat.solver_valid`` stuck at 1 in the solver      keeps the solver lanes' clock gate open
            clock-gate drain count                                 longer; power only
==========  =====================================================  ===========================================

Mutant 24 was answered by a better test (the ``contrast`` frame in the
numerics run), which did not catch it. Mutant 29 is equivalent: no input
sequence makes the design differ. The others change power or sub-cycle
timing, which the bench does not observe.
