# Vector load words used at the first cycle the scoreboard allows
# Word k of a load is ready for issue in c4 + k. Each group is first loaded
# with old words, then with new ones, and the pushes of its registers follow
# the load directly, so the first waits and the others issue one a cycle, each
# in the first cycle its word is ready. Every pushed word goes to the mesh port.

        li   t0, 8 << 4
        csrw chdest, t0
        li   a0, old
        li   a1, new

        # Eight words
        vl8re64.v v8, (a0)
        vl8re64.v v8, (a1)
        vmv.v.v v31, v8
        vmv.v.v v31, v9
        vmv.v.v v31, v10
        vmv.v.v v31, v11
        vmv.v.v v31, v12
        vmv.v.v v31, v13
        vmv.v.v v31, v14
        vmv.v.v v31, v15

        # Eight words, an independent instruction between
        vl8re64.v v16, (a0)
        vl8re64.v v16, (a1)
        addi t1, x0, 1
        vmv.v.v v31, v16
        vmv.v.v v31, v17
        vmv.v.v v31, v18
        vmv.v.v v31, v19
        vmv.v.v v31, v20
        vmv.v.v v31, v21
        vmv.v.v v31, v22
        vmv.v.v v31, v23

        # Four, two and one words
        vl4re64.v v4, (a0)
        vl4re64.v v4, (a1)
        vmv.v.v v31, v4
        vmv.v.v v31, v5
        vmv.v.v v31, v6
        vmv.v.v v31, v7
        vl2re64.v v2, (a0)
        vl2re64.v v2, (a1)
        vmv.v.v v31, v2
        vmv.v.v v31, v3
        vl1re64.v v1, (a0)
        vl1re64.v v1, (a1)
        vmv.v.v v31, v1

        # Copies in slot 0 or 1, then pushed
        vl8re64.v v8, (a0)
        vl8re64.v v8, (a1)
        vmv.v.v v24, v8
        vmv.v.v v25, v9
        vmv.v.v v26, v10
        vmv.v.v v27, v11
        vmv.v.v v31, v24
        vmv.v.v v31, v25
        vmv.v.v v31, v26
        vmv.v.v v31, v27

        li   t2, 0x7E000000 + TILE
        csrw mailbox, t2
        ecall

        .balign 64
old:    .dword 0x0D00000000000000 + (TILE << 48), 0x0D00000000000001 + (TILE << 48)
        .dword 0x0D00000000000002 + (TILE << 48), 0x0D00000000000003 + (TILE << 48)
        .dword 0x0D00000000000004 + (TILE << 48), 0x0D00000000000005 + (TILE << 48)
        .dword 0x0D00000000000006 + (TILE << 48), 0x0D00000000000007 + (TILE << 48)
new:    .dword 0x7E00000000000000 + (TILE << 48), 0x7E00000000000011 + (TILE << 48)
        .dword 0x7E00000000000022 + (TILE << 48), 0x7E00000000000033 + (TILE << 48)
        .dword 0x7E00000000000044 + (TILE << 48), 0x7E00000000000055 + (TILE << 48)
        .dword 0x7E00000000000066 + (TILE << 48), 0x7E00000000000077 + (TILE << 48)
