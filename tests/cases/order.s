# Push order from both slots, and the header after a chdest write
# Pushes issue in slot 1 beside an older scalar, in slot 0 beside a younger
# lane operation, and in slot 0 behind an older lane operation in the same
# cycle. Every flit must leave in program order. Each chdest write changes
# the tag of the pushes that follow it.

        li   t0, 8 << 4
        csrw chdest, t0
        li   a0, words
        vl8re64.v v0, (a0)
        addi a0, a0, 64
        vl4re64.v v12, (a0)
        addi a0, a0, 32
        vl2re64.v v16, (a0)

        addi t1, x0, 1
        vmv.v.v v31, v0
        vmv.v.v v31, v1
        vfadd.vv v8, v12, v14
        vfadd.vv v10, v12, v14
        vmv.v.v v31, v2
        addi t1, t1, 1
        vmv.v.v v31, v3
        vmv.v.v v31, v4
        vfwmaccbf16.vv v16, v5, v6
        vmv.v.v v31, v5
        vmv.v.v v31, v6
        vmv.v.v v31, v8
        vmv.v.v v31, v9

        # Header changes between pushes
        li   t2, (8 << 4) | 1
        csrw chdest, t2
        vmv.v.v v31, v7
        csrrsi t3, chdest, 2
        vmv.v.v v31, v10
        csrrci t3, chdest, 1
        vmv.v.v v31, v11
        vmv.v.v v31, v16
        vmv.v.v v31, v17

        li   t0, 0x0DE00000 + TILE
        csrw mailbox, t0
        ecall

        .balign 64
words:  .dword 0x0DE0000000000000, 0x0DE0000000000001, 0x0DE0000000000002, 0x0DE0000000000003
        .dword 0x0DE0000000000004, 0x3F803F803F803F80, 0x4000400040004000, 0x0DE0000000000007
        .dword 0x3F8000003F800000, 0x4000000040400000, 0x3F0000003E800000, 0x3F8000003F800000
        .dword 0x3F80000040000000, 0xBF80000000000000
