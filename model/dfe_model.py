LANES = 8

# TABLE CODES
EVI = 0
ESI = 1
SEGMENT = 2
GROUP = 3
MAC = 4
ALIAS = 5
CONFIG = 8

TABLE_ROWS = {EVI: 512, ESI: 64, SEGMENT: 64, GROUP: 512, MAC: 512, ALIAS: 256}
TABLE_WIDTH = {EVI: 32, ESI: 21, SEGMENT: 28, GROUP: 128, MAC: 128, ALIAS: 128}

# REGISTER MAP
ID = 0x0000
CONTROL = 0x0004
STATUS = 0x0008
EVI_BASE = 0x000C
ESI_BASE = 0x0010
COMMAND = 0x0014
READ_DATA = 0x0018
STAGE = (0x0020, 0x0024, 0x0028, 0x002C)
CREDIT = 0x0040

ID_VALUE = 0xDFE0 << 16
CREDIT_RESET = 16
CREDIT_MAX = 63
COMMAND_MASK = 0xFDFF000F  # read, lane, word, row and table fields

# STATUS bits
READ_BUSY = 1 << 0
READ_DONE = 1 << 1
READ_OVERRUN = 1 << 2
BAD_COMMAND = 1 << 3
RESET_SEEN = 1 << 4
CREDITS_LOADED = 1 << 5
STATUS_W1C = READ_OVERRUN | BAD_COMMAND | RESET_SEEN

# RESULT KINDS AND DROP REASONS
DROP = 0
FLOOD = 1
PSEUDOWIRE = 2
PASS = 3

EVI_OUT_OF_RANGE = 1
EVI_INVALID = 2
ESI_OUT_OF_RANGE = 3
ESI_INVALID = 4


class UnwrittenRow(Exception):
    pass


class NotReady(Exception):
    pass


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def field(value, width, low):
    if value < 0 or value >> width:
        raise ValueError(f"{value:#x} does not fit in {width} bits")
    return value << low


# MAC HASHES

def rotl8(value, amount):
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def hash0(mac):
    result = 0
    for i in range(6):
        result ^= bits(mac, 8 * i + 7, 8 * i)
    return result


def hash1(mac):
    result = 0
    for i in range(6):
        result ^= rotl8(bits(mac, 8 * i + 7, 8 * i), i)
    return result


def mac_rows(instance, mac):
    low = instance & 0xFF
    return low ^ hash0(mac), 256 + (low ^ hash1(mac))


# DESCRIPTORS

def core_descriptor(evi_label, esi_label=None, digest=0, reserved=0, unused_esi=0):
    """Pack a core-side descriptor; esi_label None clears esi_present and sends unused_esi."""
    present = esi_label is not None
    return (field(int(present), 1, 110)
            | field(evi_label, 20, 90)
            | field(esi_label if present else unused_esi, 20, 70)
            | field(reserved, 54, 16)
            | field(digest, 16, 0))


def access_descriptor(instance, mac, upstream, digest=0, reserved=0):
    return (field(1, 1, 111)
            | field(instance, 9, 102)
            | field(mac, 48, 54)
            | field(upstream, 32, 22)
            | field(reserved, 6, 16)
            | field(digest, 16, 0))


# TABLE ENTRIES

def evi_entry(valid, instance, flood_pointer, flags):
    return field(valid, 1, 31) | field(instance, 9, 22) | field(flood_pointer, 16, 6) | field(flags, 6, 0)


def esi_entry(valid, segment, reserved=0):
    return field(valid, 1, 20) | field(reserved, 14, 6) | field(segment, 6, 0)


def segment_entry(up, mode, reserved=0):
    """Reserved is a 28-bit row whose state (bit 7) and mode (bit 0) are replaced."""
    return field(reserved & 0xFFFFF7E, 28, 0) | field(up, 1, 7) | field(mode, 1, 0)


def group_entry(flood, df):
    return field(df, 64, 64) | field(flood, 64, 0)


def mac_entry(valid, instance_8, mac, remote_segment, reserved=0):
    return (field(valid, 1, 63)
            | field(instance_8, 1, 62)
            | field(mac, 48, 14)
            | field(remote_segment, 8, 6)
            | field(reserved, 6, 0))


def mac_row(entry0, entry1):
    return field(entry1, 64, 64) | field(entry0, 64, 0)


def alias_row(members):
    """members: up to 8 (live, pseudowire) pairs, member 0 first; missing members are 0."""
    row = 0
    for index, (live, pseudowire) in enumerate(members):
        row |= field(live, 1, 16 * index + 15) | field(pseudowire, 15, 16 * index)
    return row


# RESULTS

def drop_result(reason):
    return field(DROP, 2, 94) | field(reason, 3, 0)


def flood_result(src_present, src_segment, src_mode, flags, flood_pointer, mask):
    return (field(FLOOD, 2, 94)
            | field(src_present, 1, 93)
            | field(src_segment, 6, 87)
            | field(src_mode, 1, 86)
            | field(flags, 6, 80)
            | field(flood_pointer, 16, 64)
            | field(mask, 64, 0))


def pseudowire_result(live_count, member, remote_segment, pseudowire):
    return (field(PSEUDOWIRE, 2, 94)
            | field(live_count, 4, 26)
            | field(member, 3, 23)
            | field(remote_segment, 8, 15)
            | field(pseudowire, 15, 0))


def pass_result(upstream, mac_hit):
    return field(PASS, 2, 94) | field(mac_hit, 1, 32) | field(upstream, 32, 0)


def describe_result(result):
    kind = bits(result, 95, 94)
    if kind == DROP:
        return f"drop reason {bits(result, 2, 0)}"
    if kind == FLOOD:
        return (f"flood src_present {bits(result, 93, 93)} src_segment {bits(result, 92, 87)}"
                f" src_mode {bits(result, 86, 86)} flags {bits(result, 85, 80):#04x}"
                f" pointer {bits(result, 79, 64):#06x} mask {bits(result, 63, 0):016x}")
    if kind == PSEUDOWIRE:
        return (f"pseudowire live {bits(result, 29, 26)} member {bits(result, 25, 23)}"
                f" remote {bits(result, 22, 15)} pseudowire {bits(result, 14, 0):#06x}")
    return f"pass mac_hit {bits(result, 32, 32)} upstream {bits(result, 31, 0):#010x}"


# LANE

class Lane:
    def __init__(self):
        # Rows start unwritten and a lookup that reads one raises, because the macros power up
        # with undefined contents and an expected result must never depend on them.
        self.tables = {code: [None] * rows for code, rows in TABLE_ROWS.items()}
        self.segment_enable = 0
        self.segment_known = 0  # enable flops written since power-up
        self.reset()

    def reset(self):
        self.evi_base = 0
        self.esi_base = 0

    def write_row(self, code, row, data):
        row &= TABLE_ROWS[code] - 1
        data &= (1 << TABLE_WIDTH[code]) - 1
        self.tables[code][row] = data
        if code == SEGMENT:
            self.segment_enable &= ~(1 << row)
            self.segment_enable |= bits(data, 7, 7) << row
            self.segment_known |= 1 << row

    def write_config(self, data):
        self.evi_base = bits(data, 19, 0)
        self.esi_base = bits(data, 51, 32)

    def row(self, code, row):
        row &= TABLE_ROWS[code] - 1
        data = self.tables[code][row]
        if data is None:
            raise UnwrittenRow(f"table {code} row {row} read before it was written")
        return data

    def read_word(self, code, row, word):
        data = self.row(code, row)
        if TABLE_WIDTH[code] <= 32:
            return data if word == 0 else 0
        return bits(data, 32 * word + 31, 32 * word)

    def lookup(self, descriptor):
        if bits(descriptor, 111, 111):
            return self.access_lookup(descriptor)
        return self.core_lookup(descriptor)

    # label resolver, segment filter

    def core_lookup(self, descriptor):
        evi_index = bits(descriptor, 109, 90) - self.evi_base
        if not 0 <= evi_index < 512:
            return drop_result(EVI_OUT_OF_RANGE)
        evi = self.row(EVI, evi_index)
        if not bits(evi, 31, 31):
            return drop_result(EVI_INVALID)

        src_present = bits(descriptor, 110, 110)
        src_segment = 0
        src_mode = 0
        if src_present:
            esi_index = bits(descriptor, 89, 70) - self.esi_base
            if not 0 <= esi_index < 64:
                return drop_result(ESI_OUT_OF_RANGE)
            esi = self.row(ESI, esi_index)
            if not bits(esi, 20, 20):
                return drop_result(ESI_INVALID)
            src_segment = bits(esi, 5, 0)
            src_mode = bits(self.row(SEGMENT, src_segment), 0, 0)

        group = self.row(GROUP, bits(evi, 30, 22))
        if self.segment_known != (1 << 64) - 1:
            raise UnwrittenRow("segment enable vector used before every segment row was written")
        mask = bits(group, 63, 0) & bits(group, 127, 64) & self.segment_enable
        if src_present:
            mask &= ~(1 << src_segment)
        return flood_result(src_present, src_segment, src_mode,
                            bits(evi, 5, 0), bits(evi, 21, 6), mask)

    # MAC resolver, aliasing selector

    def resolve_mac(self, instance, mac):
        """Return (position, entry) of the first hit, position 0 to 3 for way 0 entry 0 to way 1 entry 1."""
        rows = [self.row(MAC, address) for address in mac_rows(instance, mac)]
        for position in range(4):
            entry = bits(rows[position // 2], 64 * (position % 2) + 63, 64 * (position % 2))
            if (bits(entry, 63, 63)
                    and bits(entry, 61, 14) == mac
                    and bits(entry, 62, 62) == bits(instance, 8, 8)):
                return position, entry
        return None

    @staticmethod
    def select_member(alias, digest):
        live = [member for member in range(8) if bits(alias, 16 * member + 15, 16 * member + 15)]
        if not live:
            return None
        member = live[digest % len(live)]
        return len(live), member, bits(alias, 16 * member + 14, 16 * member)

    def access_lookup(self, descriptor):
        instance = bits(descriptor, 110, 102)
        upstream = bits(descriptor, 53, 22)
        hit = self.resolve_mac(instance, bits(descriptor, 101, 54))
        if hit is None:
            return pass_result(upstream, 0)

        entry = hit[1]
        remote_segment = bits(entry, 13, 6)
        selected = self.select_member(self.row(ALIAS, remote_segment), bits(descriptor, 15, 0))
        if selected is None:
            return pass_result(upstream, 1)
        live_count, member, pseudowire = selected
        return pseudowire_result(live_count, member, remote_segment, pseudowire)


# ENGINE TOP

class Engine:
    def __init__(self, lanes=LANES):
        self.lane_count = lanes
        self.lanes = [Lane() for _ in range(lanes)]
        self.core_reset()

    def core_reset(self):
        self.control = 0
        self.status = RESET_SEEN
        self.evi_base = 0
        self.esi_base = 0
        self.command = 0
        self.read_data = 0
        self.stage = [0] * 4
        self.credit_registers = [CREDIT_RESET] * self.lane_count
        self.credits = [0] * self.lane_count
        self.waiting_read = None
        for lane in self.lanes:
            lane.reset()

    # register port

    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.control = data & 1
            if self.control and not self.status & CREDITS_LOADED:
                self.credits = list(self.credit_registers)
                self.status |= CREDITS_LOADED
        elif address == STATUS:
            self.status &= ~(data & STATUS_W1C)
        elif address == EVI_BASE:
            self.evi_base = data & 0xFFFFF
            self.send_config()
        elif address == ESI_BASE:
            self.esi_base = data & 0xFFFFF
            self.send_config()
        elif address == COMMAND:
            self.command = data & COMMAND_MASK
            self.run_command()
        elif address in STAGE:
            self.stage[STAGE.index(address)] = data
        elif CREDIT <= address < CREDIT + 4 * self.lane_count:
            self.credit_registers[(address - CREDIT) // 4] = data & 0x3F

    def read(self, address):
        address &= 0xFFFC
        if address == ID:
            return ID_VALUE | self.lane_count
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return self.status
        if address == EVI_BASE:
            return self.evi_base
        if address == ESI_BASE:
            return self.esi_base
        if address == COMMAND:
            return self.command
        if address == READ_DATA:
            return self.read_data
        if address in STAGE:
            return self.stage[STAGE.index(address)]
        if CREDIT <= address < CREDIT + 4 * self.lane_count:
            return self.credit_registers[(address - CREDIT) // 4]
        return 0

    def staging_row(self):
        return sum(word << (32 * index) for index, word in enumerate(self.stage))

    def send_config(self):
        config = field(self.esi_base, 20, 32) | field(self.evi_base, 20, 0)
        for lane in self.lanes:
            lane.write_config(config)
        self.serve_read()

    def run_command(self):
        code = bits(self.command, 3, 0)
        row = bits(self.command, 24, 16)
        word = bits(self.command, 27, 26)
        lane = bits(self.command, 30, 28)

        if bits(self.command, 31, 31):
            if code not in TABLE_ROWS or lane >= self.lane_count:
                self.status |= BAD_COMMAND
            elif self.status & READ_BUSY:
                self.status |= READ_OVERRUN
            else:
                self.status = (self.status & ~READ_DONE) | READ_BUSY
                self.waiting_read = (lane, code, row, word)
            return

        if code == CONFIG:
            self.send_config()
            return
        if code in TABLE_ROWS:
            for target in self.lanes:
                target.write_row(code, row, self.staging_row())
        else:
            self.status |= BAD_COMMAND
            return

        # The write slot leaves the waiting read's macro idle, and a read of the written row sees the new data.
        self.serve_read()

    def serve_read(self):
        """Serve a waiting table read, as on an idle slot of its macro; False when none waits."""
        if self.waiting_read is None:
            return False
        lane, code, row, word = self.waiting_read
        self.read_data = self.lanes[lane].read_word(code, row, word)
        self.status = (self.status & ~READ_BUSY) | READ_DONE
        self.waiting_read = None
        return True

    def write_table(self, code, row, data):
        for index, address in enumerate(STAGE):
            self.write(address, bits(data, 32 * index + 31, 32 * index))
        self.write(COMMAND, field(row, 9, 16) | field(code, 4, 0))

    def read_table(self, lane, code, row, word):
        self.write(COMMAND, field(1, 1, 31) | field(lane, 3, 28) | field(word, 2, 26)
                   | field(row, 9, 16) | field(code, 4, 0))
        self.serve_read()
        return self.read(READ_DATA)

    # descriptor and result links

    def lookup(self, lane, descriptor):
        return self.lanes[lane].lookup(descriptor)

    def ready(self, lane):
        return bool(self.control & 1) and self.credits[lane] > 0

    def accept(self, lane, descriptor, credit_pulse=False):
        """One cycle with an accept on the lane; a credit pulse in the same cycle is counted as well."""
        if not self.ready(lane):
            raise NotReady(f"lane {lane} is not ready")
        self.credits[lane] = min(CREDIT_MAX, self.credits[lane] - 1 + int(credit_pulse))
        return self.lookup(lane, descriptor)

    def return_credit(self, lane):
        if self.status & CREDITS_LOADED:
            self.credits[lane] = min(CREDIT_MAX, self.credits[lane] + 1)
