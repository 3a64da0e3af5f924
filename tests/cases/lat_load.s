# Load-to-use probe
# The mailbox gets two cycle counts, each from a CSR read before a load to a
# CSR read after the next instruction: [31:16] with that instruction using the
# load result, [15:0] with it independent of the load.

        li   a0, operand
        li   t4, 8
warm:   addi t4, t4, -1
        bnez t4, warm

        # Let fetch run ahead of issue
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop

        # Dependent
        csrr t0, cycle
        lw   t1, 0(a0)
        addi t2, t1, 1
        csrr t3, cycle
        sub  s0, t3, t0

        nop
        nop
        nop
        nop

        # Independent
        csrr t0, cycle
        lw   t1, 0(a0)
        addi t2, t0, 1
        csrr t3, cycle
        sub  s1, t3, t0

        slli s0, s0, 16
        or   s0, s0, s1
        csrw mailbox, s0
        ecall

        .balign 8
operand: .dword 0x0000000200000001
