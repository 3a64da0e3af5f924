# Timed channel receiver
# Pops COUNT flits (a multiple of eight, at least sixteen). The mailbox gets
# the cycle count from before the ninth pop to after the last.

        li   a0, count
        lw   t1, 0(a0)
        addi t1, t1, -8

        # Start the clock once the stream is flowing
        vmv.v.v v8, v30
        vmv.v.v v8, v30
        vmv.v.v v8, v30
        vmv.v.v v8, v30
        vmv.v.v v8, v30
        vmv.v.v v8, v30
        vmv.v.v v8, v30
        vmv.v.v v8, v30
        csrr t3, cycle

loop:   vmv.v.v v8, v30
        addi t1, t1, -8
        vmv.v.v v8, v30
        vmv.v.v v8, v30
        vmv.v.v v8, v30
        vmv.v.v v8, v30
        vmv.v.v v8, v30
        vmv.v.v v8, v30
        vmv.v.v v8, v30
        bnez t1, loop

        csrr t4, cycle
        sub  t5, t4, t3
        csrw mailbox, t5
        ecall

        .org 0x3F00
count:  .dword COUNT
