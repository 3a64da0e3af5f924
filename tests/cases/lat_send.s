# Switch latency probe, sending side
# Waits until the receiver is parked on its pop, then pushes one flit to tile
# DEST right after a read of the cycle CSR. The mailbox gets that reading,
# which is the push's issue cycle.

        li   t0, DEST << 4
        csrw chdest, t0
        li   a0, payload
        vl1re64.v v1, (a0)
        li   t4, 64
wait:   addi t4, t4, -1
        bnez t4, wait

        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop

        csrr t0, cycle
        vmv.v.v v31, v1
        csrw mailbox, t0
        ecall

        .balign 8
payload: .dword 0x1A7E000000000000 + TILE
