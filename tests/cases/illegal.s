# Illegal instruction
# The mailbox write before the illegal word completes; nothing after it runs.

        li   t0, 0x1110000 + TILE
        csrw mailbox, t0
        .word ILLEGAL
        li   t0, 0xBAD
        csrw mailbox, t0
        ecall
