# First program of a pair loaded at the same addresses

        li   t0, 0xAAAA0000 + TILE
        csrw mailbox, t0
        ecall
        nop
        nop
        nop
        nop
        nop
