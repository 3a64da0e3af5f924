# Second program of a pair loaded at the same addresses

        li   t0, 0xBBBB0000 + TILE
        csrw mailbox, t0
        ecall
        nop
        nop
        nop
        nop
        nop
