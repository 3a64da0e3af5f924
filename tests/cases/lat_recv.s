# Switch latency probe, receiving side
# Parks on a pop; the cycle CSR read that follows it gives the mailbox the
# pop's issue cycle plus two.

        vmv.v.v v2, v30
        csrr t1, cycle
        csrw mailbox, t1
        ecall
