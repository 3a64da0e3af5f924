# Stores to one word at one, two and three cycles apart
# Pairs of partial stores, partial and vector stores, eight byte stores in a
# row, and loads right behind partial stores. Each case has a word of its
# own in the area; the loads are recorded in the words after the area. At
# the end the whole area goes to the mesh port.

        .equ AREA, 0x1000
        .equ WORDS, 48

        li   t0, 8 << 4
        csrw chdest, t0
        li   a0, AREA
        li   s1, 0x11223344
        li   s2, 0xA5B6C7D8
        li   s3, 0x000000E7
        li   s4, 0xFFFF8001
        li   a1, vector
        vl1re64.v v1, (a1)
        li   s9, AREA + 8 * 40
        # sw then sw, other half, 1 apart
        sw   s1, 0(a0)
        sw   s2, 4(a0)
        addi a0, a0, 8
        # sw then sw, other half, 2 apart
        sw   s1, 0(a0)
        nop
        sw   s2, 4(a0)
        addi a0, a0, 8
        # sw then sw, other half, 3 apart
        sw   s1, 0(a0)
        nop
        nop
        sw   s2, 4(a0)
        addi a0, a0, 8
        # sw then sw, same half, 1 apart
        sw   s1, 4(a0)
        sw   s2, 4(a0)
        addi a0, a0, 8
        # sw then sw, same half, 2 apart
        sw   s1, 4(a0)
        nop
        sw   s2, 4(a0)
        addi a0, a0, 8
        # sw then sw, same half, 3 apart
        sw   s1, 4(a0)
        nop
        nop
        sw   s2, 4(a0)
        addi a0, a0, 8
        # sb then vs1r.v, 1 apart
        sb   s3, 3(a0)
        vs1r.v v1, (a0)
        addi a0, a0, 8
        # sb then vs1r.v, 2 apart
        sb   s3, 3(a0)
        nop
        vs1r.v v1, (a0)
        addi a0, a0, 8
        # sb then vs1r.v, 3 apart
        sb   s3, 3(a0)
        nop
        nop
        vs1r.v v1, (a0)
        addi a0, a0, 8
        # vs1r.v then sb, 1 apart
        vs1r.v v1, (a0)
        sb   s3, 5(a0)
        addi a0, a0, 8
        # vs1r.v then sb, 2 apart
        vs1r.v v1, (a0)
        nop
        sb   s3, 5(a0)
        addi a0, a0, 8
        # vs1r.v then sb, 3 apart
        vs1r.v v1, (a0)
        nop
        nop
        sb   s3, 5(a0)
        addi a0, a0, 8
        # sh then sb into it, 1 apart
        sh   s4, 2(a0)
        sb   s3, 3(a0)
        addi a0, a0, 8
        # sh then sb into it, 2 apart
        sh   s4, 2(a0)
        nop
        sb   s3, 3(a0)
        addi a0, a0, 8
        # sh then sb into it, 3 apart
        sh   s4, 2(a0)
        nop
        nop
        sb   s3, 3(a0)
        addi a0, a0, 8
        # sb to all eight bytes, back to back
        sb   s1, 0(a0)
        sb   s2, 1(a0)
        sb   s3, 2(a0)
        sb   s4, 3(a0)
        sb   s1, 4(a0)
        sb   s2, 5(a0)
        sb   s3, 6(a0)
        sb   s4, 7(a0)
        addi a0, a0, 8
        # sb to all eight bytes, two apart
        sb   s1, 7(a0)
        nop
        sb   s2, 6(a0)
        nop
        sb   s3, 5(a0)
        nop
        sb   s4, 4(a0)
        nop
        sb   s1, 3(a0)
        nop
        sb   s2, 2(a0)
        nop
        sb   s3, 1(a0)
        nop
        sb   s4, 0(a0)
        nop
        addi a0, a0, 8
        # sb then lw of the word, 1 apart
        sb   s3, 1(a0)
        lw   t1, 0(a0)
        sw   t1, 0(s9)
        addi s9, s9, 4
        addi a0, a0, 8
        # sb then lw of the word, 2 apart
        sb   s3, 1(a0)
        nop
        lw   t1, 0(a0)
        sw   t1, 0(s9)
        addi s9, s9, 4
        addi a0, a0, 8
        # sb then lw of the word, 3 apart
        sb   s3, 1(a0)
        nop
        nop
        lw   t1, 0(a0)
        sw   t1, 0(s9)
        addi s9, s9, 4
        addi a0, a0, 8
        # sb then lw of the word, 4 apart
        sb   s3, 1(a0)
        nop
        nop
        nop
        lw   t1, 0(a0)
        sw   t1, 0(s9)
        addi s9, s9, 4
        addi a0, a0, 8
        # sb then lw of the word, 5 apart
        sb   s3, 1(a0)
        nop
        nop
        nop
        nop
        lw   t1, 0(a0)
        sw   t1, 0(s9)
        addi s9, s9, 4
        addi a0, a0, 8
        # sw then vl1re64.v of the word, 1 apart
        sw   s2, 4(a0)
        vl1re64.v v2, (a0)
        vs1r.v v2, (s9)
        addi s9, s9, 8
        addi a0, a0, 8
        # sw then vl1re64.v of the word, 2 apart
        sw   s2, 4(a0)
        nop
        vl1re64.v v2, (a0)
        vs1r.v v2, (s9)
        addi s9, s9, 8
        addi a0, a0, 8
        # sw then vl1re64.v of the word, 3 apart
        sw   s2, 4(a0)
        nop
        nop
        vl1re64.v v2, (a0)
        vs1r.v v2, (s9)
        addi s9, s9, 8
        addi a0, a0, 8
        # Whole area to the mesh port
        li   a0, AREA
        li   t1, WORDS
dump:   vl8re64.v v8, (a0)
        addi a0, a0, 64
        addi t1, t1, -8
        vmv.v.v v31, v8
        vmv.v.v v31, v9
        vmv.v.v v31, v10
        vmv.v.v v31, v11
        vmv.v.v v31, v12
        vmv.v.v v31, v13
        vmv.v.v v31, v14
        vmv.v.v v31, v15
        bnez t1, dump

        li   t0, 0x57000000 + TILE
        csrw mailbox, t0
        ecall

        .balign 8
vector: .dword 0x0F1E2D3C4B5A6978

        .org AREA
        .dword 0xF2A74DE452E6B438, 0x6513270E269E0D37, 0x0C5C7FD0A6A3A450, 0xD23F0824128B2F33
        .dword 0x1818E811892F902B, 0x9531985D5D9DC9F8, 0xE8E25D940ED90475, 0x36F675CC81E74EF5
        .dword 0x1600A35A099950D8, 0x6B0D549B6F03675A, 0x3D9C172411E20B8F, 0x8D116ECE1738F7D9
        .dword 0x0F21DDB66CAD4A26, 0x90C192CFD3AC94AF, 0xF28C105D1FB17C23, 0xA170B33839263059
        .dword 0x953F48F1A09F76B5, 0x0FD630F1F29D0DA9, 0x95E60AF593BD04CF, 0x0CB1E29C658CDA14
        .dword 0x3898D190F9EBDACC, 0x8E81973E0BECD7B0, 0x2217BEADDBC496CB, 0x6B4CB2424A23D596
        .dword 0x8A6A63EC24EDE6A4, 0x922766581E27A1C0, 0x8F6D05584EF8AA38, 0xAE97BA94D0EDA82F
        .dword 0x1A61DBE22E44158B, 0x923A736994E3BF91, 0x301850C5A38FD547, 0x18F135D25F557203
        .dword 0xB64CE4228C38FB29, 0x907A70C31012F037, 0x9E7769B10F4205B4, 0x7F15052434B9B5DF
        .dword 0x881ED162AE2EB154, 0xC6F877186D76B07E, 0x7731AF10506BF2EF, 0xEC66A78795E761D1
        .dword 0x5C90A9587403E430, 0x3F98E2774CBD87AD, 0x2E05319ACB5C7427, 0xC7A2EA20B2F14C94
        .dword 0x14F4733F3E7D1BFB, 0x4CDD2055930D6EAF, 0x7EBFF20686734721, 0x57EE05CDE00902C7
