# Vector arithmetic against the reference model
# BF16 multiply-accumulate, FP32 add and compares on rounding, overflow,
# underflow, signed zeros, subnormals, infinities and NaNs (in either factor of
# a multiply), four elements an instruction, then register moves and every load and store group size.
# Every result register goes to the mesh port.

        li   t0, 8 << 4
        csrw chdest, t0

        # vfwmaccbf16: accumulator pair, then the two BF16 operands
        li   a0, mac_data
        li   t1, MAC_OPS
mac:    vl2re64.v v8, (a0)
        addi a0, a0, 16
        vl1re64.v v2, (a0)
        addi a0, a0, 8
        vl1re64.v v3, (a0)
        addi a0, a0, 8
        vfwmaccbf16.vv v8, v2, v3
        addi t1, t1, -1
        vmv.v.v v31, v8
        vmv.v.v v31, v9
        bnez t1, mac

        # vfadd.vv and the compares on the same operand pairs
        li   a0, add_data
        li   t1, ADD_OPS
add:    vl4re64.v v12, (a0)
        addi a0, a0, 32
        vfadd.vv v16, v12, v14
        vmfeq.vv v20, v12, v14
        vmflt.vv v21, v12, v14
        vmfle.vv v22, v14, v12
        addi t1, t1, -1
        vmv.v.v v31, v16
        vmv.v.v v31, v17
        vmv.v.v v31, v20
        vmv.v.v v31, v21
        vmv.v.v v31, v22
        bnez t1, add

        # A chain of dependent multiply-accumulates, paired with scalar work
        li   a0, chain
        vl4re64.v v4, (a0)
        vfwmaccbf16.vv v4, v6, v7
        addi t2, x0, 1
        vfwmaccbf16.vv v4, v7, v6
        addi t2, t2, 1
        vfwmaccbf16.vv v4, v6, v6
        vfadd.vv v24, v4, v4
        vmv.v.v v31, v4
        vmv.v.v v31, v5
        vmv.v.v v31, v24
        vmv.v.v v31, v25

        # Moves in both slots, and every group size of load and store
        li   a0, groups
        vl8re64.v v8, (a0)
        vmv.v.v v0, v15
        vmv.v.v v1, v14
        li   a1, scratch
        vs1r.v v0, (a1)
        addi a1, a1, 8
        vs2r.v v0, (a1)
        addi a1, a1, 16
        vs4r.v v8, (a1)
        addi a1, a1, 32
        vs8r.v v8, (a1)
        li   a1, scratch
        vl2re64.v v2, (a1)
        addi a1, a1, 16
        vl1re64.v v1, (a1)
        addi a1, a1, 8
        vl4re64.v v4, (a1)
        addi a1, a1, 32
        vl8re64.v v16, (a1)
        vmv.v.v v31, v2
        vmv.v.v v31, v3
        vmv.v.v v31, v1
        vmv.v.v v31, v4
        vmv.v.v v31, v5
        vmv.v.v v31, v6
        vmv.v.v v31, v7
        vmv.v.v v31, v16
        vmv.v.v v31, v17
        vmv.v.v v31, v18
        vmv.v.v v31, v19
        vmv.v.v v31, v20
        vmv.v.v v31, v21
        vmv.v.v v31, v22
        vmv.v.v v31, v23

        # A move waits until a vector store has read the register it writes,
        # as the younger of a pair and as the older
        li   a1, scratch
        vs8r.v v8, (a1)
        addi t3, x0, 3
        vmv.v.v v15, v9
        vmv.v.v v14, v8
        vl8re64.v v16, (a1)
        vmv.v.v v31, v22
        vmv.v.v v31, v23
        vmv.v.v v31, v14
        vmv.v.v v31, v15

        # A vector store of either half of a lane result waits for that half,
        # then the stored halves go to the mesh port
        li   a0, halves
        vl4re64.v v24, (a0)
        li   a1, sweep
        vfadd.vv v0, v24, v26
        vs1r.v v1, (a1)
        addi a1, a1, 8
        vs1r.v v0, (a1)
        addi a1, a1, 8
        vfadd.vv v2, v24, v26
        vs1r.v v3, (a1)
        addi a1, a1, 8
        vs1r.v v2, (a1)
        addi a1, a1, 8
        vfadd.vv v4, v24, v26
        vs1r.v v5, (a1)
        addi a1, a1, 8
        vs1r.v v4, (a1)
        addi a1, a1, 8
        vfadd.vv v6, v24, v26
        vs1r.v v7, (a1)
        addi a1, a1, 8
        vs1r.v v6, (a1)
        addi a1, a1, 8
        vfadd.vv v8, v24, v26
        vs1r.v v9, (a1)
        addi a1, a1, 8
        vs1r.v v8, (a1)
        addi a1, a1, 8
        vfadd.vv v10, v24, v26
        vs1r.v v11, (a1)
        addi a1, a1, 8
        vs1r.v v10, (a1)
        addi a1, a1, 8
        vfadd.vv v12, v24, v26
        vs1r.v v13, (a1)
        addi a1, a1, 8
        vs1r.v v12, (a1)
        addi a1, a1, 8
        vfadd.vv v14, v24, v26
        vs1r.v v15, (a1)
        addi a1, a1, 8
        vs1r.v v14, (a1)
        addi a1, a1, 8
        vfadd.vv v16, v24, v26
        vs1r.v v17, (a1)
        addi a1, a1, 8
        vs1r.v v16, (a1)
        addi a1, a1, 8
        vfadd.vv v18, v24, v26
        vs1r.v v19, (a1)
        addi a1, a1, 8
        vs1r.v v18, (a1)
        addi a1, a1, 8
        vfadd.vv v20, v24, v26
        vs1r.v v21, (a1)
        addi a1, a1, 8
        vs1r.v v20, (a1)
        addi a1, a1, 8
        vfadd.vv v22, v24, v26
        vs1r.v v23, (a1)
        addi a1, a1, 8
        vs1r.v v22, (a1)
        addi a1, a1, 8
        vfadd.vv v24, v24, v26
        vs1r.v v25, (a1)
        addi a1, a1, 8
        vs1r.v v24, (a1)
        addi a1, a1, 8
        vfadd.vv v26, v24, v26
        vs1r.v v27, (a1)
        addi a1, a1, 8
        vs1r.v v26, (a1)
        addi a1, a1, 8
        vfadd.vv v28, v24, v26
        vs1r.v v29, (a1)
        addi a1, a1, 8
        vs1r.v v28, (a1)
        addi a1, a1, 8
        vfadd.vv v0, v24, v26
        vs1r.v v0, (a1)
        addi a1, a1, 8
        vs1r.v v1, (a1)
        addi a1, a1, 8
        vfadd.vv v2, v24, v26
        vs1r.v v2, (a1)
        addi a1, a1, 8
        vs1r.v v3, (a1)
        addi a1, a1, 8
        vfadd.vv v4, v24, v26
        vs1r.v v4, (a1)
        addi a1, a1, 8
        vs1r.v v5, (a1)
        addi a1, a1, 8
        vfadd.vv v6, v24, v26
        vs1r.v v6, (a1)
        addi a1, a1, 8
        vs1r.v v7, (a1)
        addi a1, a1, 8
        vfadd.vv v8, v24, v26
        vs1r.v v8, (a1)
        addi a1, a1, 8
        vs1r.v v9, (a1)
        addi a1, a1, 8
        vfadd.vv v10, v24, v26
        vs1r.v v10, (a1)
        addi a1, a1, 8
        vs1r.v v11, (a1)
        addi a1, a1, 8
        vfadd.vv v12, v24, v26
        vs1r.v v12, (a1)
        addi a1, a1, 8
        vs1r.v v13, (a1)
        addi a1, a1, 8
        vfadd.vv v14, v24, v26
        vs1r.v v14, (a1)
        addi a1, a1, 8
        vs1r.v v15, (a1)
        addi a1, a1, 8
        vfadd.vv v16, v24, v26
        vs1r.v v16, (a1)
        addi a1, a1, 8
        vs1r.v v17, (a1)
        addi a1, a1, 8
        vfadd.vv v18, v24, v26
        vs1r.v v18, (a1)
        addi a1, a1, 8
        vs1r.v v19, (a1)
        addi a1, a1, 8
        vfadd.vv v20, v24, v26
        vs1r.v v20, (a1)
        addi a1, a1, 8
        vs1r.v v21, (a1)
        addi a1, a1, 8
        vfadd.vv v22, v24, v26
        vs1r.v v22, (a1)
        addi a1, a1, 8
        vs1r.v v23, (a1)
        addi a1, a1, 8
        vfadd.vv v24, v24, v26
        vs1r.v v24, (a1)
        addi a1, a1, 8
        vs1r.v v25, (a1)
        addi a1, a1, 8
        vfadd.vv v26, v24, v26
        vs1r.v v26, (a1)
        addi a1, a1, 8
        vs1r.v v27, (a1)
        addi a1, a1, 8
        vfadd.vv v28, v24, v26
        vs1r.v v28, (a1)
        addi a1, a1, 8
        vs1r.v v29, (a1)
        addi a1, a1, 8
        li   a1, sweep
        li   t1, 7
stored: vl8re64.v v0, (a1)
        addi a1, a1, 64
        addi t1, t1, -1
        vmv.v.v v31, v0
        vmv.v.v v31, v1
        vmv.v.v v31, v2
        vmv.v.v v31, v3
        vmv.v.v v31, v4
        vmv.v.v v31, v5
        vmv.v.v v31, v6
        vmv.v.v v31, v7
        bnez t1, stored
        vl4re64.v v0, (a1)
        vmv.v.v v31, v0
        vmv.v.v v31, v1
        vmv.v.v v31, v2
        vmv.v.v v31, v3

        li   t0, 0x7EC00000 + TILE
        csrw mailbox, t0
        ecall

        .equ MAC_OPS, 8
        .equ ADD_OPS, 9

        .balign 64
mac_data:
        .dword 0x3F8000003F000000, 0x3F8000013F800000
        .dword 0x398039803F813F80, 0x398039803F814000
        .dword 0xFF7FFFFF3F800000, 0x7F7FFFFF7F7FFFFF
        .dword 0x598059805F803981, 0x588059005F803980
        .dword 0x0080000000000000, 0x7F80000100800000
        .dword 0x3F809A00A0000D80, 0x3F8019801F808D80
        .dword 0x3F8000003F800000, 0xFF8000003F800000
        .dword 0x7F807F807F807FC1, 0x3F80000100003F80
        .dword 0x7F8000003F800000, 0x8000000080000000
        .dword 0x3F80BF803F80FF80, 0x000000003F803F80
        .dword 0x3F80000000000000, 0x80000001BF800000
        .dword 0x80003F80BF80BF80, 0x3F803F803F800000
        .dword 0x3F80000080000000, 0x3F8000013F800000
        .dword 0x398039803F810001, 0x398039803F813F80
        .dword 0x3F8000003F800000, 0x3F8000003F800000
        .dword 0xBF8000003F803F80, 0xFF80FF807F817F80

add_data:
        .dword 0x3F8000013F800000, 0xFF7FFFFF7F7FFFFF, 0x3380000033800000, 0xFF7FFFFF7F7FFFFF
        .dword 0x3F80000000800000, 0x8000000080000000, 0xBF80000080800001, 0x0000000080000000
        .dword 0x8000000100000001, 0xFFC000017F800000, 0x8000000300000001, 0x3F800000FF800000
        .dword 0x4B8000017F800000, 0xFF7FFFFF7F7FFFFF, 0xCB8000003F800000, 0xFF7FFFFF7F7FFFFF
        .dword 0x000000003F800000, 0x7FC0000000000001, 0x800000003F800000, 0x7FC0000000000000
        .dword 0xFF8000007FC00000, 0xBF80000040000000, 0x7F7FFFFF3F800000, 0x3F8000003F800000
        .dword 0xBFC000003FC00000, 0x404000013FA00000, 0x3FA00000BFA00000, 0xC0400000BFC00000
        .dword 0x3F7FFFFF40400000, 0x3F800000C1200000, 0xBF400000C0400001, 0xBF80000141300000
        .dword 0xB70080003F800000, 0x37008000BF800000, 0x3F800000B7008000, 0xBF80000037008000

halves: .dword 0x3F8000003FC00000, 0x4020000040400000, 0x3E80000040A00000, 0xC0000000BF000000

chain:  .dword 0x3F8000003F000000, 0xC1200000BF800000, 0x3F80C0004000BF81, 0x41000080C2003C00

groups: .dword 0x0001020304050607, 0x1011121314151617, 0x2021222324252627, 0x3031323334353637
        .dword 0x4041424344454647, 0x5051525354555657, 0x6061626364656667, 0x7071727374757677

        .balign 64
sweep:  .dword 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0
        .dword 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0
        .dword 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0
        .dword 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0

        .balign 64
scratch:
        .dword 0, 0, 0, 0, 0, 0, 0, 0
        .dword 0, 0, 0, 0, 0, 0, 0, 0
