#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dfe_model as model

checks = 0
failures = 0


def check(name, got, expected):
    global checks, failures
    checks += 1
    if got != expected:
        failures += 1
        got_text = f"{got:#x}" if isinstance(got, int) else repr(got)
        expected_text = f"{expected:#x}" if isinstance(expected, int) else repr(expected)
        print(f"FAIL {name}: got {got_text}, expected {expected_text}")


def raises(name, exception, action):
    global checks, failures
    checks += 1
    try:
        action()
    except exception:
        return
    failures += 1
    print(f"FAIL {name}: no {exception.__name__}")


def write_row(code, row, data):
    for index in range(4):
        engine.write(0x20 + 4 * index, (data >> (32 * index)) & 0xFFFFFFFF)
    engine.write(0x14, (row << 16) | code)


def read_word(lane, code, row, word):
    engine.write(0x14, (1 << 31) | (lane << 28) | (word << 26) | (row << 16) | code)
    try:
        engine.serve_read()
    except model.UnwrittenRow as error:
        return f"UnwrittenRow: {error}"
    return engine.read(0x18)


def lookup(lane, descriptor):
    try:
        return engine.lookup(lane, descriptor)
    except model.UnwrittenRow as error:
        return f"UnwrittenRow: {error}"


def core(evi_label, esi_label=None, digest=0, unused_esi=0):
    present = esi_label is not None
    return ((int(present) << 110) | (evi_label << 90)
            | ((esi_label if present else unused_esi) << 70) | digest)


def access(instance, mac, upstream, digest):
    return (1 << 111) | (instance << 102) | (mac << 54) | (upstream << 22) | digest


def mac_entry(valid, instance_8, mac, remote_segment, reserved=0):
    return (valid << 63) | (instance_8 << 62) | (mac << 14) | (remote_segment << 6) | reserved


def alias_member(member, live, pseudowire):
    return ((live << 15) | pseudowire) << (16 * member)


# MAC HASHES
# 0x0123456789AB: bytes AB 89 67 45 23 01, so H_0 = 0x22 and
# H_1 = AB ^ 13 ^ 9D ^ 2A ^ 32 ^ 20 = 0x1D.
MAC_A = 0x0123456789AB
check("H_0 of 0123456789AB", model.hash0(MAC_A), 0x22)
check("H_1 of 0123456789AB", model.hash1(MAC_A), 0x1D)
check("H_0 of 800000000000", model.hash0(0x800000000000), 0x80)
check("H_1 of 800000000000", model.hash1(0x800000000000), 0x10)
check("H_1 of 000000000100", model.hash1(0x000000000100), 0x02)

# FE ^ FF in bytes 5 and 0 cancels in both hashes, so this MAC shares both rows of MAC_A.
MAC_COLLIDING = 0xFE2345678954
check("H_0 of FE2345678954", model.hash0(MAC_COLLIDING), 0x22)
check("H_1 of FE2345678954", model.hash1(MAC_COLLIDING), 0x1D)

# FIXTURE
engine = model.Engine()
check("ID", engine.read(0x0000), 0xDFE00008)
check("STATUS after reset", engine.read(0x0008), 0x10)
check("CREDIT_7 reset", engine.read(0x005C), 16)
check("unmapped read", engine.read(0x001C), 0)

engine.write(0x000C, 0xFFF01000)
engine.write(0x0010, 0x00000200)
check("EVI_BASE keeps bits 19..0", engine.read(0x000C), 0x01000)

# segment 5 all-active with reserved bits set, segment 9 down, others up and single-active
for segment in range(64):
    write_row(2, segment, 0x0000080)
write_row(2, 5, 0xF000081)
write_row(2, 9, 0x0000001)

write_row(0, 3, 0xC16FBBEA)  # valid, instance 0x105, pointer 0xBEEF, flags 0x2A
write_row(0, 4, 0x416FBBEA)  # same fields, not valid
write_row(1, 7, 0x1ABC05)    # valid, segment 5, reserved bits set
write_row(1, 8, 0x000006)    # not valid

# flood bits 0 4-9, df bits 0 5-7 9 63
write_row(3, 0x105, (0x80000000000002E1 << 64) | 0x00000000000003F1)

# CORE-SIDE LOOKUPS
# flood AND df = bits 0 5 6 7 9, segment 9 is down, and source segment 5 is cleared
check("flood, source bit cleared",
      lookup(0, core(0x01003, 0x00207, 0x1234)),
      0x62EABEEF_00000000_000000C1)
check("flood without ESI",
      lookup(1, core(0x01003, digest=0x0001, unused_esi=0xFFFFF)),
      0x402ABEEF_00000000_000000E1)
check("ESI label ignored when absent",
      lookup(2, core(0x01003, unused_esi=0x00208)),
      0x402ABEEF_00000000_000000E1)

check("drop 1, label below base", lookup(3, core(0x00FFF)), 1)
check("drop 1, index 512", lookup(4, core(0x01200, 0x00207)), 1)
check("drop 1, label 0", lookup(4, core(0x00000)), 1)
raises("index 511 reads an unwritten row", model.UnwrittenRow, lambda: engine.lookup(4, core(0x011FF)))
check("drop 2", lookup(5, core(0x01004)), 2)
check("drop 2 wins over 3", lookup(5, core(0x01004, 0x001FF)), 2)
check("drop 3, label below base", lookup(6, core(0x01003, 0x001FF)), 3)
check("drop 3, index 64", lookup(6, core(0x01003, 0x00240)), 3)
check("drop 4", lookup(7, core(0x01003, 0x00208)), 4)

# ACCESS-SIDE LOOKUPS
# instance 0x1A5: way 0 row A5 ^ 22 = 0x87, way 1 row A5 ^ 1D = 0xB8 (address 0x1B8)
check("MAC rows of 0x1A5", model.mac_rows(0x1A5, MAC_A), (0x087, 0x1B8))

write_row(4, 0x087,
          (mac_entry(1, 1, MAC_A ^ 1, 0x12) << 64) | mac_entry(1, 0, MAC_A, 0x11, 0x3F))
write_row(4, 0x1B8,
          (mac_entry(1, 1, MAC_A, 0x3C) << 64) | mac_entry(0, 1, MAC_A, 0x13))
check("MAC way 1 entry 1 packed by hand", mac_entry(1, 1, MAC_A, 0x3C), 0xC048D159E26ACF00)

# live members 1 4 6; dead members 0 and 2 hold pseudowires that must not be used
write_row(5, 0x3C,
          alias_member(0, 0, 0x0AAA) | alias_member(1, 1, 0x0111) | alias_member(2, 0, 0x7FFF)
          | alias_member(4, 1, 0x4444) | alias_member(6, 1, 0x7666))
write_row(5, 0x11, alias_member(3, 0, 0x1234) | alias_member(7, 0, 0x7FFF))

# 0x1234 mod 3 = 1, the second live member (4)
check("hit way 1 entry 1, member 4 of 3",
      lookup(0, access(0x1A5, MAC_A, 0xCAFEF00D, 0x1234)),
      0x80000000_00000000_0E1E4444)
check("digest 0xFFFF selects member 1",
      lookup(1, access(0x1A5, MAC_A, 0, 0xFFFF)),
      0x80000000_00000000_0C9E0111)
check("digest 5 selects member 6",
      lookup(2, access(0x1A5, MAC_A, 0, 0x0005)),
      0x80000000_00000000_0F1E7666)
check("hit way 0 entry 0, no live member",
      lookup(3, access(0x0A5, MAC_A, 0xCAFEF00D, 0x1234)),
      0xC0000000_00000001_CAFEF00D)
check("colliding MAC misses",
      lookup(4, access(0x1A5, MAC_COLLIDING, 0x12345678, 0)),
      0xC0000000_00000000_12345678)

# way 0 entry 1 now matches too and wins over way 1
write_row(4, 0x087,
          (mac_entry(1, 1, MAC_A, 0x11) << 64) | mac_entry(1, 0, MAC_A, 0x11))
check("way 0 entry 1 has priority",
      lookup(5, access(0x1A5, MAC_A, 0xFFFFFFFF, 0)),
      0xC0000000_00000001_FFFFFFFF)

# TABLE WRITES IN ORDER
write_row(2, 0, 0x0000000)
check("segment 0 marked down",
      lookup(6, core(0x01003, digest=0x0001)),
      0x402ABEEF_00000000_000000E0)

# TABLE READS
check("EVI read word 0", read_word(0, 0, 3, 0), 0xC16FBBEA)
check("EVI read word 1", read_word(0, 0, 3, 1), 0)
check("ESI read keeps reserved bits", read_word(7, 1, 7, 0), 0x1ABC05)
check("segment read keeps reserved bits", read_word(3, 2, 5, 0), 0xF000081)
check("segment row address wraps at 64", read_word(3, 2, 69, 0), 0xF000081)
check("group read word 2", read_word(2, 3, 0x105, 2), 0x000002E1)
check("group read word 3", read_word(2, 3, 0x105, 3), 0x80000000)
check("STATUS after read", engine.read(0x0008), 0x12)

engine.write(0x0014, (1 << 31) | (4 << 16) | 0)
check("STATUS read_busy", engine.read(0x0008), 0x11)
engine.write(0x0014, (1 << 31) | (7 << 16) | 1)
check("STATUS read_overrun", engine.read(0x0008), 0x15)
write_row(0, 3, 0x8000003F)
check("write serves the waiting read", engine.read(0x0008), 0x16)
check("READ_DATA from the first read", engine.read(0x0018), 0x416FBBEA)
check("read after write of one row", read_word(0, 0, 3, 0), 0x8000003F)
write_row(0, 3, 0xC16FBBEA)

engine.write(0x0014, 6)
check("bad_command on code 6", engine.read(0x0008), 0x1E)
engine.write(0x0008, 0x0C)
check("W1C of overrun and bad_command", engine.read(0x0008), 0x12)
engine.write(0x0014, (1 << 31) | 8)
check("bad_command on config read", engine.read(0x0008), 0x1A)
engine.write(0x0008, 0xFFFFFFFF)
check("W1C leaves read_done", engine.read(0x0008), 0x02)

# CREDITS
engine.return_credit(2)
engine.write(0x0048, 0xC3)
check("CREDIT_2 keeps bits 5..0", engine.read(0x0048), 3)
check("not ready before enable", engine.ready(2), False)
engine.write(0x0004, 1)
check("credits_loaded", engine.read(0x0008) & 0x20, 0x20)
for count in range(3):
    engine.accept(2, core(0x00FFF))
check("three credits used", engine.ready(2), False)
raises("accept without credit", model.NotReady, lambda: engine.accept(2, core(0x00FFF)))
engine.return_credit(2)
engine.write(0x0048, 40)
engine.write(0x0004, 0)
engine.write(0x0004, 1)
engine.accept(2, core(0x00FFF))
check("CREDIT_2 write after load has no effect", engine.ready(2), False)
check("lane 3 kept its 16", engine.credits[3], 16)

engine.write(0x0004, 0)
for count in range(60):
    engine.return_credit(3)
check("pulses counted while disabled, saturating", engine.credits[3], 63)
engine.write(0x0004, 1)
engine.accept(3, core(0x00FFF), credit_pulse=True)
check("accept and pulse in one cycle at 63", engine.credits[3], 63)

# CORE RESET
engine.core_reset()
check("STATUS after core reset", engine.read(0x0008), 0x10)
check("EVI_BASE cleared", engine.read(0x000C), 0)
check("bases cleared in the lane", lookup(0, core(0x01003)), 1)
check("not ready after core reset", engine.ready(0), False)
engine.return_credit(0)
check("pulse ignored before load", engine.credits[0], 0)
engine.write(0x000C, 0x01000)
engine.write(0x0010, 0x00200)
check("tables and segment enables kept",
      lookup(1, core(0x01003, 0x00207)),
      0x62EABEEF_00000000_000000C0)

# A label below a base near the top must not wrap into the index range (0x00001 - 0xFFFFE
# is 3 modulo 2^20, and both EVI row 3 and ESI row 7 are valid).
engine.write(0x000C, 0xFFFFE)
check("EVI label below base does not wrap", lookup(3, core(0x00001)), 1)
engine.write(0x000C, 0x01000)
engine.write(0x0010, 0xFFFFA)
check("ESI label below base does not wrap", lookup(3, core(0x01003, 0x00001)), 3)
engine.write(0x0010, 0x00200)

# config write through the command, code 8
for index, word in enumerate((0x00000400, 0x00000300, 0, 0)):
    engine.write(0x20 + 4 * index, word)
engine.write(0x0014, 8)
check("config by command sends EVI_BASE, not the staging row", lookup(2, core(0x00403, 0x00307)), 1)
check("config by command leaves EVI_BASE", engine.read(0x000C), 0x01000)

print(f"{checks} checks, {failures} failed")
sys.exit(1 if failures else 0)
