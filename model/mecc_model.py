#!/usr/bin/env python3
"""Cycle model of mecc at its clk-domain ports.

Every unit keeps the registers that decide its timing, and the code
arithmetic comes from mecc_rs. The register file is not modelled: the values
it drives into the core are inputs of step() (Greenfly-MECC cycle model,
Inputs and outputs).
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mecc_rs as rs  # noqa: E402

ENTRIES = 64
MASK_DEPTH = 4
COMMAND_DEPTH = 4
WEAR_DEPTH = 4
STEPS = 16
ALL_BYTES = (1 << 64) - 1

INPUT_PORTS = [
    ("rst_n", 1), ("host_cmd_valid", 1), ("host_cmd_write", 1),
    ("host_cmd_addr", 30), ("host_cmd_wdata", 512), ("host_cmd_wmask", 64),
    ("host_rsp_ready", 1), ("media_cmd_ready", 1), ("media_wr_ready", 1),
    ("media_rd_valid", 1), ("media_rd_tag", 6), ("media_rd_data", 160),
]

OUTPUT_PORTS = [
    ("host_cmd_ready", 1), ("host_rsp_valid", 1), ("host_rsp_write", 1),
    ("host_rsp_status", 2), ("host_rsp_rdata", 512), ("media_cmd_valid", 1),
    ("media_cmd_write", 1), ("media_cmd_addr", 30), ("media_cmd_tag", 6),
    ("media_wr_valid", 1), ("media_wr_data", 160), ("scan_out", 8),
]

# Register-file outputs that the core reads, taken as inputs
CONFIG_INPUTS = [
    ("enable", 1), ("retry_limit", 3), ("die_fail_mask", 10), ("table_req", 1),
    ("table_wear", 1), ("table_write", 1), ("table_index", 10), ("table_wdata", 16),
]

# Core outputs into the register file, compared as probes
PROBES = [
    ("free_count", 7), ("idle", 1), ("event_corrected", 1),
    ("event_uncorrectable", 1), ("table_done", 1), ("table_rdata", 16),
]


# What a run exercised, counted by the model
STATS = [
    "accepted", "chained", "accepted as head retires", "refused, tracker full",
    "refused, mask queue full", "response bypass", "solver lines", "erasure steps",
    "solver held at last step", "decoded", "decode failed", "deepest mask queue",
]

# Nets between the units, traced for diagnosis only
INTERNALS = [
    ("cmd_accept", 1), ("cmd_entry", 6), ("cmd_open_next", 1), ("issue_valid", 1),
    ("issue_ready", 1), ("issue_write", 1), ("issue_entry", 6), ("enc_start", 1),
    ("enc_ready", 1), ("enc_done", 1), ("lookup_is_read", 1), ("land_valid", 1),
    ("land_entry", 6), ("report_valid", 1), ("report_clean", 1), ("report_fail", 1),
    ("dirty_push", 1), ("syn_read_valid", 1), ("solved_valid", 1), ("solved_ready", 1),
    ("dec_done", 1), ("dec_ok", 1), ("dec_entry", 6), ("rsp_load", 1),
    ("rsp_load_status", 2), ("rr_head_valid", 1), ("rr_head_entry", 6), ("rr_mask_valid", 1),
    ("rr_corr_valid", 1), ("rr_merge_valid", 1), ("raw_corr_valid", 1), ("write_cmd_sent", 1),
]


def bytes_of(word, count):
    return [(word >> (8 * k)) & 0xFF for k in range(count)]


def mask_dies(beat, mask):
    for die in range(rs.DIES):
        if (mask >> die) & 1:
            beat &= ~(0xFFFF << (16 * die))
    return beat


class Signals:
    """Wires of one cycle."""


class Sram:
    """Single-port macro: port registers loaded at the edge ending the
    request cycle, the macro acting at the next edge, read data held."""

    def __init__(self, words):
        self.memory = [0] * words
        self.ce = 0
        self.we = 0
        self.addr = 0
        self.wdata = 0
        self.rdata = 0

    def clock(self):
        if self.ce:
            if self.we:
                self.memory[self.addr] = self.wdata
            else:
                self.rdata = self.memory[self.addr]


class ResetSync:
    def __init__(self):
        self.first = 0
        self.synced = 0
        self.delayed = 0

    def outputs(self, s):
        s.reset_next = int(not self.synced)
        s.reset = self.delayed

    def clock(self, rst_n):
        self.delayed = int(not self.synced)
        self.synced = self.first
        self.first = rst_n


class HostIf:
    def __init__(self):
        self.cmd_ready = 0
        self.cmd_valid = 0
        self.cmd_write = 0
        self.cmd_addr = 0
        self.cmd_wmask = 0
        self.cmd_wdata = 0
        self.rsp_valid = 0
        self.rsp_write = 0
        self.rsp_status = 0
        self.rsp_rdata = 0
        self.rsp_taken = 0

    def outputs(self, s):
        s.cmd_valid = self.cmd_valid
        s.cmd_write = self.cmd_write
        s.cmd_addr = self.cmd_addr
        s.cmd_wmask = self.cmd_wmask
        s.cmd_wdata = self.cmd_wdata
        s.cmd_partial = int(self.cmd_write and self.cmd_wmask != ALL_BYTES)
        s.rsp_taken = self.rsp_taken

    def clock(self, s, i):
        take = i["host_cmd_valid"] and self.cmd_ready
        stays = self.cmd_valid and not s.cmd_accept
        rsp_open = not self.rsp_valid or i["host_rsp_ready"]
        fill = s.rsp_load and rsp_open

        # Command register
        if s.reset:
            ready = 0
            self.cmd_valid = 0
            self.cmd_write = 0
        else:
            ready = int(not s.reset_next and s.enable
                        and (not (self.cmd_ready or stays) or s.cmd_open_next))
            self.cmd_valid = int(bool(take or stays))
            if take:
                self.cmd_write = i["host_cmd_write"]
        if take:
            self.cmd_addr = i["host_cmd_addr"]
            self.cmd_wmask = i["host_cmd_wmask"]
            self.cmd_wdata = i["host_cmd_wdata"]
        self.cmd_ready = ready

        # Response register, whose read data a write response leaves alone
        if fill and not s.rsp_load_write:
            self.rsp_rdata = s.rr_rdata
        if s.reset:
            self.rsp_valid = 0
            self.rsp_write = 0
            self.rsp_status = 0
            self.rsp_taken = 0
        else:
            self.rsp_valid = int(bool(fill or not rsp_open))
            self.rsp_taken = int(bool(fill))
            if fill:
                self.rsp_write = s.rsp_load_write
                self.rsp_status = s.rsp_load_status


class LineStore:
    """WM, RR and RAW with their fixed-priority arbiters."""

    def __init__(self):
        self.wm = Sram(64)
        self.rr = Sram(64)
        self.raw = Sram(64)
        self.syn = Sram(64)

    def outputs(self, s):
        s.wm_rdata = self.wm.rdata
        s.rr_rdata = self.rr.rdata
        s.raw_rdata = self.raw.rdata
        s.syn_rdata_syndromes = self.syn.rdata & ((1 << 128) - 1)
        s.syn_rdata_mask = (self.syn.rdata >> 128) & 0x3FF

    def grants(self, s):
        s.wm_write_valid = int(s.cmd_accept and s.cmd_write)
        s.wm_read_grant = int(s.wm_read_valid and not s.wm_write_valid)

        s.rr_land = int(s.land_valid and s.land_is_read)
        busy = s.rr_land
        s.rr_head_grant = int(s.rr_head_valid and not busy)
        busy = busy or s.rr_head_valid
        s.rr_mask_grant = int(s.rr_mask_valid and not busy)
        busy = busy or s.rr_mask_valid
        s.rr_corr_grant = int(s.rr_corr_valid and not busy)
        busy = busy or s.rr_corr_valid
        s.rr_merge_grant = int(s.rr_merge_valid and not busy)

        s.raw_corr_grant = int(s.raw_corr_valid and not s.land_valid)
        s.raw_merge_grant = int(s.raw_merge_valid and not s.land_valid and not s.raw_corr_valid)
        s.syn_read_grant = int(s.syn_read_valid and not s.land_valid)

    def clock(self, s):
        for macro in (self.wm, self.rr, self.raw, self.syn):
            macro.clock()

        # WM
        wm = self.wm
        if s.reset:
            wm.ce, wm.we = 0, 0
        else:
            wm.ce = int(bool(s.wm_write_valid or s.wm_read_valid))
            wm.we = s.wm_write_valid
        if s.wm_write_valid:
            wm.addr = s.cmd_entry
            wm.wdata = s.cmd_wdata
        elif s.wm_read_valid:
            wm.addr = s.wm_read_entry

        # RR
        rr = self.rr
        if s.reset:
            rr.ce, rr.we = 0, 0
        else:
            rr.ce = int(bool(s.rr_land or s.rr_head_valid or s.rr_mask_valid
                             or s.rr_corr_valid or s.rr_merge_valid))
            rr.we = int(bool(s.rr_land or s.rr_mask_grant or s.rr_corr_grant))
        if s.rr_land:
            rr.addr = s.land_entry
            rr.wdata = s.land_data
        elif s.rr_head_valid:
            rr.addr = s.rr_head_entry
        elif s.rr_mask_valid:
            rr.addr = s.rr_mask_entry
            rr.wdata = s.rr_mask_data
        elif s.rr_corr_valid:
            rr.addr = s.rr_corr_entry
            rr.wdata = s.rr_corr_data
        elif s.rr_merge_valid:
            rr.addr = s.rr_merge_entry

        # RAW data
        raw = self.raw
        if s.reset:
            raw.ce, raw.we = 0, 0
        else:
            raw.ce = int(bool(s.land_valid or s.raw_corr_valid or s.raw_merge_valid))
            raw.we = int(bool(s.land_valid or (s.raw_corr_grant and s.raw_corr_write)))
        if s.land_valid:
            raw.addr = s.land_entry
            raw.wdata = s.land_data
        elif s.raw_corr_valid:
            raw.addr = s.raw_corr_entry
            raw.wdata = s.raw_corr_data
        elif s.raw_merge_valid:
            raw.addr = s.raw_merge_entry

        # RAW syndromes and applied mask
        syn = self.syn
        if s.reset:
            syn.ce, syn.we = 0, 0
        else:
            syn.ce = int(bool(s.land_valid or s.syn_read_valid))
            syn.we = s.land_valid
        if s.land_valid:
            syn.addr = s.land_entry
            syn.wdata = (s.land_mask << 128) | s.land_syndromes
        elif s.syn_read_valid:
            syn.addr = s.syn_read_entry


READ, FULL, PARTIAL = range(3)
CLEAN, CORRECTED, UNCORRECTABLE = 0b00, 0b01, 0b10


class Entry:
    """One tracker entry. The flags live on after the entry retires and are
    only reset when its number is taken again."""

    def __init__(self):
        self.valid = 0
        self.kind = READ
        self.addr = 0
        self.prev = 0
        self.wait_write = 0
        self.wait_read = 0
        self.read_sent = 0
        self.read_done = 0
        self.status = CLEAN
        self.retries = 0
        self.write_started = 0
        self.write_done = 0
        self.mask_written = 0

    def writes_quiet(self):
        return (self.kind == READ or self.write_done) and not self.wait_write

    def reads_quiet(self):
        return (self.kind == FULL or self.read_done) and not self.wait_read

    def read_eligible(self):
        return self.valid and self.kind != FULL and not self.read_sent and not self.wait_write

    def write_eligible(self):
        return (self.valid and self.kind != READ and not self.write_started
                and not self.wait_write and not self.wait_read
                and (self.kind == FULL
                     or (self.read_done and self.status != UNCORRECTABLE and self.mask_written)))


def oldest(found, head):
    """Lowest entry at or above the head, else the lowest overall."""
    for e in found:
        if e >= head:
            return e
    return found[0] if found else None


class Tracker:
    """64 entries in a circular queue: the accept decision with its same-line
    compare, issue of the oldest eligible entry, the mask queue, and in-order
    response and retirement from the head."""

    def __init__(self):
        self.entries = [Entry() for _ in range(ENTRIES)]
        self.head = 0
        self.tail = 0
        self.free_count = 0
        self.masks = [(0, 0)] * MASK_DEPTH
        self.mask_read = 0
        self.mask_write = 0
        self.mask_count = 0
        self.read_pipe = [0, 0]
        self.load_pending = 0

    def outputs(self, s, i):
        entries = self.entries
        head = self.head
        w = Signals()
        self.w = w

        # Response candidate: the head, or the next entry while the head retires
        w.retire = bool(self.load_pending and s.rsp_taken)
        w.candidate = (head + 1) % ENTRIES if w.retire else head
        entry = entries[w.candidate]
        pipe_idle = self.read_pipe == [0, 0]
        w.bypass = bool(s.report_valid and s.report_entry == w.candidate
                        and (s.report_clean or s.report_fail))
        read_ready = entry.valid and entry.kind == READ and (entry.read_done or w.bypass)
        write_ready = (entry.valid and entry.kind != READ and entry.write_done
                       and (entry.kind == FULL or entry.mask_written))
        w.head_read = bool(pipe_idle and read_ready)
        s.rr_head_valid = int(w.head_read)
        s.rr_head_entry = w.candidate

        s.rsp_load = int(bool(self.read_pipe[1] or (pipe_idle and write_ready)))
        s.rsp_load_write = int(not self.read_pipe[1])
        s.rsp_load_status = entries[head if self.read_pipe[1] else w.candidate].status
        s.event_corrected = int(w.retire and entries[head].status == CORRECTED)
        s.event_uncorrectable = int(w.retire and entries[head].status == UNCORRECTABLE)

        # Mask queue
        s.rr_mask_valid = int(self.mask_count != 0)
        s.rr_mask_entry, s.rr_mask_data = self.masks[self.mask_read]

        # Accept decision, the first critical loop
        w.accept = bool(s.cmd_valid and self.free_count != 0
                        and (not s.cmd_partial or self.mask_count != MASK_DEPTH))
        s.cmd_accept = int(w.accept)
        s.cmd_entry = self.tail

        # Same-line compare against every entry that stays. The youngest
        # older match is the highest below the tail, else the highest above.
        same = [e for e, entry in enumerate(entries)
                if entry.valid and entry.addr == s.cmd_addr and not (w.retire and e == head)]
        below = [e for e in same if e < self.tail]
        w.chained = bool(same)
        w.chain_prev = (below or same)[-1] if same else 0

        # Issue of the oldest candidate, offered only while the remap is ready
        reads = [entry.read_eligible() for entry in entries]
        if s.issue_ready:
            found = [e for e, entry in enumerate(entries)
                     if reads[e] or (s.enc_ready and entry.write_eligible())]
        else:
            found = []
        pick = oldest(found, head)
        w.issue_go = pick is not None
        w.issue_entry = pick if w.issue_go else 0
        chosen = entries[w.issue_entry]
        w.issue_write = not reads[w.issue_entry]
        s.issue_valid = int(w.issue_go)
        s.issue_write = int(w.issue_write)
        s.issue_entry = w.issue_entry
        s.issue_addr = chosen.addr
        s.enc_start = int(w.issue_go and w.issue_write)
        s.enc_entry = w.issue_entry
        s.enc_partial = int(chosen.kind == PARTIAL)

        s.lookup_is_read = int(entries[s.lookup_tag].kind == READ)

        s.free_count = self.free_count
        s.idle = int(self.free_count == ENTRIES)

    def promise(self, s):
        """Occupancy for the next cycle and the promise to the host
        interface, which need this cycle's mask grant."""
        w = self.w
        w.mask_push = bool(w.accept and s.cmd_partial)
        w.mask_pop = bool(s.rr_mask_valid and s.rr_mask_grant)
        w.mask_count_next = (self.mask_count + int(w.mask_push) - int(w.mask_pop)) & 7
        w.free_next = (self.free_count - int(w.accept) + int(w.retire)) & 0x7F
        s.cmd_open_next = int(w.free_next != 0 and w.mask_count_next != MASK_DEPTH)

    def clock(self, s, i):
        w = self.w
        entries = self.entries
        head = self.head
        writes_quiet = [entry.writes_quiet() for entry in entries]
        reads_quiet = [entry.reads_quiet() for entry in entries]
        if w.retire:
            writes_quiet[head] = reads_quiet[head] = True

        # Entry flags. A new entry takes none of this cycle's events.
        for e, entry in enumerate(entries):
            if w.accept and e == self.tail:
                entry.kind = (PARTIAL if s.cmd_partial else FULL) if s.cmd_write else READ
                entry.addr = s.cmd_addr
                entry.prev = w.chain_prev
                entry.wait_write = entry.wait_read = int(w.chained)
                entry.read_sent = entry.read_done = 0
                entry.status = CLEAN
                entry.retries = 0
                entry.write_started = entry.write_done = 0
                entry.mask_written = 0
                continue

            if entry.wait_write and writes_quiet[entry.prev]:
                entry.wait_write = 0
            if entry.wait_read and reads_quiet[entry.prev]:
                entry.wait_read = 0

            if w.issue_go and w.issue_entry == e:
                if w.issue_write:
                    entry.write_started = 1
                else:
                    entry.read_sent = 1
            if w.mask_pop and s.rr_mask_entry == e:
                entry.mask_written = 1
            if s.enc_done and s.enc_done_entry == e:
                entry.write_done = 1

            # A line with more than two failed dies is final at once
            if s.report_valid and s.report_entry == e:
                if s.report_clean:
                    entry.read_done = 1
                    entry.status = CLEAN
                elif s.report_fail:
                    entry.read_done = 1
                    entry.status = UNCORRECTABLE
                    if entry.kind == PARTIAL:
                        entry.write_done = 1

            # A failed decode reads the line again under the same tag
            if s.dec_done and s.dec_entry == e:
                if s.dec_ok:
                    entry.read_done = 1
                    entry.status = CORRECTED
                elif entry.retries < s.retry_limit:
                    entry.retries = (entry.retries + 1) & 7
                    entry.read_sent = 0
                else:
                    entry.read_done = 1
                    entry.status = UNCORRECTABLE
                    if entry.kind == PARTIAL:
                        entry.write_done = 1

        if s.reset:
            for entry in entries:
                entry.valid = 0
        elif w.accept:
            entries[self.tail].valid = 1
            if w.retire:
                entries[head].valid = 0
        elif w.retire:
            entries[head].valid = 0

        # Mask queue
        if w.mask_push:
            self.masks[self.mask_write] = (self.tail, s.cmd_wmask)
        if s.reset:
            self.mask_read = self.mask_write = self.mask_count = 0
        else:
            if w.mask_push:
                self.mask_write = (self.mask_write + 1) % MASK_DEPTH
            if w.mask_pop:
                self.mask_read = (self.mask_read + 1) % MASK_DEPTH
            self.mask_count = w.mask_count_next

        # Response pipeline
        if s.reset:
            self.read_pipe = [0, 0]
            self.load_pending = 0
        else:
            self.read_pipe = [int(bool(w.head_read and s.rr_head_grant)), self.read_pipe[0]]
            self.load_pending = s.rsp_load

        # Pointers and counts
        if s.reset:
            self.head = self.tail = 0
            self.free_count = ENTRIES
        else:
            self.free_count = w.free_next
            if w.accept:
                self.tail = (self.tail + 1) % ENTRIES
            if w.retire:
                self.head = (head + 1) % ENTRIES


class Remap:
    """MAP lookup, command queue, media command register, WEAR updates and
    firmware table access."""

    IDLE, READ, DATA, WRITE = range(4)

    def __init__(self):
        self.map = Sram(256)
        self.wear = Sram(256)
        self.lookup_read_valid = 0
        self.lookup_read = (0, 0, 0, 0)
        self.lookup_data_valid = 0
        self.lookup_data = (0, 0, 0, 0)
        self.map_state = self.IDLE
        self.commands = []
        self.media_cmd_valid = 0
        self.media_cmd_write = 0
        self.media_cmd_addr = 0
        self.media_cmd_tag = 0
        self.write_cmd_sent = 0
        self.wear_regions = []
        self.wear_state = self.IDLE
        self.wear_for_firmware = 0
        self.wear_field = 0
        self.issue_ready = 0
        self.firmware_busy = 0
        self.table_done = 0
        self.table_rdata = 0

    def outputs(self, s):
        s.issue_ready = self.issue_ready
        s.write_cmd_sent = self.write_cmd_sent
        s.table_done = self.table_done
        s.table_rdata = self.table_rdata

    def clock(self, s, i):
        issue_fire = s.issue_valid and self.issue_ready
        waiting = s.table_req and not self.table_done and not self.firmware_busy

        # MAP port
        map_start = waiting and not s.table_wear and not s.issue_valid
        map_firmware_write = self.map_state == self.DATA and s.table_write
        map_finish = (self.map_state == self.DATA and not s.table_write) or self.map_state == self.WRITE
        if self.lookup_data_valid:
            map_select = self.lookup_data[2]
        else:
            map_select = s.table_index & 3
        map_field = (self.map.rdata >> (16 * map_select)) & 0xFFFF
        field_shift = 16 * (s.table_index & 3)
        map_merged = (self.map.rdata & ~(0xFFFF << field_shift)) | (s.table_wdata << field_shift)

        # Command queue and media command register
        command_pop = len(self.commands) != 0 and (not self.media_cmd_valid or i["media_cmd_ready"])

        # WEAR port
        wear_push = self.lookup_data_valid and self.lookup_data[0]
        writes_in_lookup = (self.lookup_read_valid and self.lookup_read[0]) or wear_push
        wear_free = self.wear_state in (self.IDLE, self.WRITE)
        wear_update_start = wear_free and len(self.wear_regions) != 0
        wear_firmware_start = (waiting and s.table_wear and wear_free and len(self.wear_regions) == 0
                               and not writes_in_lookup)
        wear_write_start = self.wear_state == self.DATA and (not self.wear_for_firmware or s.table_write)
        wear_finish = self.wear_for_firmware and (
            (self.wear_state == self.DATA and not s.table_write) or self.wear_state == self.WRITE)
        wear_value = (self.wear.rdata >> (16 * self.wear_field)) & 0xFFFF
        if self.wear_for_firmware:
            wear_new = s.table_wdata
        elif wear_value == 0xFFFF:
            wear_new = wear_value
        else:
            wear_new = wear_value + 1
        wear_shift = 16 * self.wear_field
        wear_merged = (self.wear.rdata & ~(0xFFFF << wear_shift)) | (wear_new << wear_shift)

        # Issue back-pressure counts the next issue as if it happens
        command_claims = (len(self.commands) + self.lookup_read_valid + self.lookup_data_valid
                          + self.issue_ready)
        wear_claims = (len(self.wear_regions) + int(bool(self.lookup_read_valid and self.lookup_read[0]))
                       + int(bool(wear_push)) + self.issue_ready)
        map_blocks = map_start or self.map_state == self.READ or map_firmware_write

        firmware_finish = map_finish or wear_finish
        firmware_read_finish = not s.table_write and (
            self.map_state == self.DATA or (self.wear_for_firmware and self.wear_state == self.DATA))

        # Macros act on the port registers of the previous cycle
        self.map.clock()
        self.wear.clock()

        # MAP
        if s.reset:
            self.map.ce, self.map.we = 0, 0
        else:
            self.map.ce = int(bool(issue_fire or map_start or map_firmware_write))
            self.map.we = int(bool(map_firmware_write))
        if issue_fire:
            self.map.addr = s.issue_addr >> 22
        elif map_start:
            self.map.addr = s.table_index >> 2
        if map_firmware_write:
            self.map.wdata = map_merged

        if s.reset:
            self.map_state = self.IDLE
        elif self.map_state == self.IDLE:
            if map_start:
                self.map_state = self.READ
        elif self.map_state == self.READ:
            self.map_state = self.DATA
        elif self.map_state == self.DATA:
            self.map_state = self.WRITE if s.table_write else self.IDLE
        else:
            self.map_state = self.IDLE

        # Command queue
        head = self.commands[0] if self.commands else None
        if s.reset:
            self.commands = []
        else:
            if command_pop:
                self.commands.pop(0)
            if self.lookup_data_valid:
                write, entry, _, offset = self.lookup_data
                self.commands.append((write, entry, ((map_field & 0x3FF) << 20) | offset))

        if s.reset:
            self.media_cmd_valid = 0
            self.media_cmd_write = 0
            self.write_cmd_sent = 0
        else:
            self.write_cmd_sent = int(bool(self.media_cmd_valid and i["media_cmd_ready"]
                                           and self.media_cmd_write))
            self.media_cmd_valid = int(bool(command_pop or (self.media_cmd_valid
                                                            and not i["media_cmd_ready"])))
            if command_pop:
                self.media_cmd_write = head[0]
        if command_pop:
            self.media_cmd_tag = head[1]
            self.media_cmd_addr = head[2]

        # WEAR increments
        wear_head = self.wear_regions[0] if self.wear_regions else 0
        if s.reset:
            self.wear_regions = []
        else:
            if wear_update_start:
                self.wear_regions.pop(0)
            if wear_push:
                self.wear_regions.append(map_field & 0x3FF)

        if s.reset:
            self.wear_state = self.IDLE
            self.wear_for_firmware = 0
        else:
            if self.wear_state == self.READ:
                self.wear_state = self.DATA
            elif self.wear_state == self.DATA:
                self.wear_state = self.WRITE if wear_write_start else self.IDLE
            else:
                self.wear_state = self.READ if (wear_update_start or wear_firmware_start) else self.IDLE
            if wear_update_start:
                self.wear_for_firmware = 0
            elif wear_firmware_start:
                self.wear_for_firmware = 1

        if s.reset:
            self.wear.ce, self.wear.we = 0, 0
        else:
            self.wear.ce = int(bool(wear_update_start or wear_firmware_start or wear_write_start))
            self.wear.we = int(bool(wear_write_start))
        if wear_update_start:
            self.wear.addr = wear_head >> 2
            self.wear_field = wear_head & 3
        elif wear_firmware_start:
            self.wear.addr = s.table_index >> 2
            self.wear_field = s.table_index & 3
        if wear_write_start:
            self.wear.wdata = wear_merged

        # Lookup pipeline
        if issue_fire:
            new_lookup = (s.issue_write, s.issue_entry, (s.issue_addr >> 20) & 3, s.issue_addr & 0xFFFFF)
        else:
            new_lookup = self.lookup_read
        if self.lookup_read_valid:
            self.lookup_data = self.lookup_read
        self.lookup_read = new_lookup
        if s.reset:
            self.lookup_read_valid = 0
            self.lookup_data_valid = 0
        else:
            self.lookup_data_valid = self.lookup_read_valid
            self.lookup_read_valid = int(bool(issue_fire))

        # Issue ready and firmware completion
        if s.reset:
            self.issue_ready = 0
            self.firmware_busy = 0
            self.table_done = 0
        else:
            self.issue_ready = int(command_claims < COMMAND_DEPTH and wear_claims < WEAR_DEPTH
                                   and not map_blocks)
            if map_start or wear_firmware_start:
                self.firmware_busy = 1
            elif firmware_finish:
                self.firmware_busy = 0
            self.table_done = int(bool(firmware_finish))
        if firmware_read_finish:
            self.table_rdata = wear_value if s.table_wear else map_field


class Encoder:
    """Fetch and merge into two line slots, parity absorb, beat output."""

    def __init__(self):
        self.fetch_valid = 0
        self.fetch_entry = 0
        self.fetch_partial = 0
        self.fill_slot = 0
        self.mask_asked = 0
        self.mask_present = 0
        self.mask_flight = [0, 0]
        self.merge_mask = 0
        self.new_asked = 0
        self.new_present = 0
        self.new_flight = [0, 0]
        self.old_asked = 0
        self.old_present = 0
        self.old_flight = [0, 0]
        self.slot_data = [0, 0]
        self.slot_entry = [0, 0]
        self.slot_full = [0, 0]
        self.slot_absorbed = [0, 0]
        self.absorb_slot = 0
        self.absorb_step = 0
        self.parity = 0
        self.parity_valid = 0
        self.send_slot = 0
        self.send_beat = 0
        self.beat_valid = 0
        self.beat_last = 0
        self.beat_data = 0
        self.beat_entry = 0
        self.credits_received = 0
        self.credits_used = 0

    def outputs(self, s, i):
        line_request = (self.fetch_valid and not self.slot_full[self.fill_slot]
                        and (not self.fetch_partial or self.mask_present))
        s.rr_merge_valid = int(bool(self.fetch_valid and self.fetch_partial and not self.mask_asked))
        s.rr_merge_entry = self.fetch_entry
        s.wm_read_valid = int(bool(line_request and not self.new_asked))
        s.wm_read_entry = self.fetch_entry
        s.raw_merge_valid = int(bool(line_request and self.fetch_partial and not self.old_asked))
        s.raw_merge_entry = self.fetch_entry
        self.fetch_finish = bool(self.fetch_valid and (self.new_present or self.new_flight[1])
                                 and (not self.fetch_partial or self.old_present or self.old_flight[1]))
        s.enc_ready = int(not self.fetch_valid or self.fetch_finish)
        s.enc_done = int(bool(self.beat_valid and i["media_wr_ready"] and self.beat_last))
        s.enc_done_entry = self.beat_entry

    def clock(self, s, i):
        start_taken = s.enc_start and s.enc_ready
        fetch_finish = self.fetch_finish
        mask_arriving = self.mask_flight[1]
        new_arriving = self.new_flight[1]
        old_arriving = self.old_flight[1]
        mask_grant = s.rr_merge_valid and s.rr_merge_grant
        new_grant = s.wm_read_valid and s.wm_read_grant
        old_grant = s.raw_merge_valid and s.raw_merge_grant

        # Merge into the fill slot, byte k from WM when mask bit k is set
        fill = self.fill_slot
        data = self.slot_data[fill]
        if new_arriving or old_arriving:
            new_bytes = self.merge_mask if self.fetch_partial else ALL_BYTES
            for k in range(64):
                field = 0xFF << (8 * k)
                if new_arriving and (new_bytes >> k) & 1:
                    data = (data & ~field) | (s.wm_rdata & field)
                elif old_arriving and not (self.merge_mask >> k) & 1:
                    data = (data & ~field) | (s.raw_rdata & field)

        # Parity absorb, whose last step waits for the previous parity to leave
        absorb = self.absorb_slot
        absorb_go = (self.slot_full[absorb] and not self.slot_absorbed[absorb]
                     and not (self.absorb_step == 3 and self.parity_valid))
        absorb_finish = absorb_go and self.absorb_step == 3

        # Beat output. Beat 0 waits for a write command credit and for the
        # line to have started its absorb.
        send = self.send_slot
        absorb_started = self.slot_absorbed[send] or (absorb == send and self.absorb_step != 0)
        if self.send_beat == 0:
            available = (self.slot_full[send] and absorb_started
                         and self.credits_received != self.credits_used)
        elif self.send_beat == 3:
            available = self.parity_valid
        else:
            available = True
        advance = not self.beat_valid or i["media_wr_ready"]
        take = advance and available
        retire = take and self.send_beat == 3
        credit_taken = take and self.send_beat == 0
        line = self.slot_data[send]
        if self.send_beat < 3:
            send_data = (line >> (160 * self.send_beat)) & ((1 << 160) - 1)
        else:
            send_data = (self.parity << 32) | (line >> 480)

        # Fetch control
        if s.reset:
            self.fetch_valid = 0
            self.fill_slot = 0
            self.mask_asked = self.mask_present = 0
            self.new_asked = self.new_present = 0
            self.old_asked = self.old_present = 0
            self.mask_flight = [0, 0]
            self.new_flight = [0, 0]
            self.old_flight = [0, 0]
        else:
            self.mask_flight = [int(bool(mask_grant)), self.mask_flight[0]]
            self.new_flight = [int(bool(new_grant)), self.new_flight[0]]
            self.old_flight = [int(bool(old_grant)), self.old_flight[0]]
            if fetch_finish:
                self.fill_slot = fill ^ 1
            if start_taken:
                self.fetch_valid = 1
                self.mask_asked = self.mask_present = 0
                self.new_asked = self.new_present = 0
                self.old_asked = self.old_present = 0
            elif fetch_finish:
                self.fetch_valid = 0
            else:
                self.mask_asked |= int(bool(mask_grant))
                self.mask_present |= mask_arriving
                self.new_asked |= int(bool(new_grant))
                self.new_present |= new_arriving
                self.old_asked |= int(bool(old_grant))
                self.old_present |= old_arriving
        if fetch_finish:
            self.slot_entry[fill] = self.fetch_entry
        if start_taken:
            self.fetch_entry = s.enc_entry
            self.fetch_partial = s.enc_partial
        if mask_arriving:
            self.merge_mask = s.rr_rdata & ALL_BYTES

        # The absorbing slot is never the one being filled, so the parity of
        # the whole line is the remainder after its four steps
        if absorb_finish:
            symbols = rs.encode(bytes_of(self.slot_data[absorb], rs.K))
            self.parity = rs.pack_bytes(symbols[rs.K:])
        self.slot_data[fill] = data

        # Beat register, whose data loads on every advance, taken or not
        if advance:
            self.beat_data = send_data
            self.beat_entry = self.slot_entry[send]
        if s.reset:
            self.beat_valid = 0
            self.beat_last = 0
            self.send_slot = 0
            self.send_beat = 0
        else:
            if advance:
                self.beat_valid = int(bool(available))
                self.beat_last = int(self.send_beat == 3)
            if take:
                self.send_beat = (self.send_beat + 1) & 3
            if retire:
                self.send_slot = send ^ 1

        # Write credits
        if s.reset:
            self.credits_received = 0
            self.credits_used = 0
        else:
            if s.write_cmd_sent:
                self.credits_received = (self.credits_received + 1) & 0x7F
            if credit_taken:
                self.credits_used = (self.credits_used + 1) & 0x7F

        # Slots and absorb
        if s.reset:
            self.slot_full = [0, 0]
            self.slot_absorbed = [0, 0]
            self.absorb_slot = 0
            self.absorb_step = 0
            self.parity_valid = 0
        else:
            for index in range(2):
                if fetch_finish and fill == index:
                    self.slot_full[index] = 1
                elif retire and send == index:
                    self.slot_full[index] = 0
                if absorb_finish and absorb == index:
                    self.slot_absorbed[index] = 1
                elif retire and send == index:
                    self.slot_absorbed[index] = 0
            if absorb_go:
                self.absorb_step = (self.absorb_step + 1) & 3
            if absorb_finish:
                self.absorb_slot = absorb ^ 1
                self.parity_valid = 1
            elif retire:
                self.parity_valid = 0


class Syndrome:
    """Read beat register, die masking, syndromes, landing and report."""

    def __init__(self):
        self.beat_valid = 0
        self.beat_tag = 0
        self.beat_data = 0
        self.position = 0
        self.line_mask = 0
        self.line_beats = [0, 0, 0, 0]
        self.syndromes = 0
        self.line_data = 0
        self.land_valid = 0
        self.land_entry = 0
        self.land_is_read = 0
        self.land_mask = 0
        self.report_valid = 0
        self.report_clean = 0
        self.report_fail = 0
        self.dirty_push = 0

    def outputs(self, s):
        s.lookup_tag = self.beat_tag
        s.land_valid = self.land_valid
        s.land_entry = self.land_entry
        s.land_is_read = self.land_is_read
        s.land_data = self.line_data
        s.land_syndromes = self.syndromes
        s.land_mask = self.land_mask
        s.report_valid = self.report_valid
        s.report_entry = self.land_entry
        s.report_clean = self.report_clean
        s.report_fail = self.report_fail
        s.dirty_push = self.dirty_push
        s.dirty_entry = self.land_entry
        s.dirty_is_read = self.land_is_read

    def clock(self, s, i):
        last = self.beat_valid and self.position == 3
        next_position = (self.position + 1) & 3 if self.beat_valid else self.position
        masked = mask_dies(self.beat_data, self.line_mask)
        zero = self.syndromes == 0
        many_failed = bin(self.land_mask).count("1") > 2

        # Landing and report
        if s.reset:
            self.report_valid = 0
            self.report_clean = 0
            self.report_fail = 0
            self.dirty_push = 0
        else:
            self.report_valid = self.land_valid
            self.report_clean = int(bool(self.land_valid and zero and not many_failed))
            self.report_fail = int(bool(self.land_valid and many_failed))
            self.dirty_push = int(bool(self.land_valid and not zero and not many_failed))
        if last:
            self.land_entry = self.beat_tag
            self.land_is_read = s.lookup_is_read
            self.land_mask = self.line_mask
        self.land_valid = 0 if s.reset else int(bool(last))

        # Fold and assembly. The syndromes are only read in the landing
        # cycle, so the model folds the whole line at beat 3.
        if self.beat_valid:
            self.line_beats[self.position] = masked
            if self.position < 3:
                field = ((1 << 160) - 1) << (160 * self.position)
                self.line_data = (self.line_data & ~field) | (masked << (160 * self.position))
            else:
                field = ((1 << 32) - 1) << 480
                self.line_data = (self.line_data & ~field) | ((masked & 0xFFFFFFFF) << 480)
            if self.position == 3:
                symbols = rs.unpack_beats(self.line_beats)
                self.syndromes = rs.pack_bytes(rs.syndromes(symbols))

        # The die-fail mask is taken in the cycle beat 0 is on the port
        if next_position == 0:
            self.line_mask = s.die_fail_mask
        self.position = 0 if s.reset else next_position
        self.beat_valid = 0 if s.reset else i["media_rd_valid"]
        self.beat_tag = i["media_rd_tag"]
        self.beat_data = i["media_rd_data"]


class Solver:
    """Dirty-line queue, syndrome fetch and the 16 riBM steps."""

    def __init__(self):
        self.queue = []
        self.fetch_request = 0
        self.fetch_delay = [0, 0]
        self.staged = 0
        self.next_entry = 0
        self.next_is_read = 0
        self.staged_syndromes = 0
        self.staged_mask = 0
        self.active = 0
        self.step = 0
        self.last_step = 0
        self.line_entry = 0
        self.line_is_read = 0
        self.erasures = []
        self.state = rs.SolverState([0] * rs.T2)
        self.solved_valid = 0
        self.solved_entry = 0
        self.solved_is_read = 0
        self.solved_locator = [0] * 17
        self.solved_evaluator = [0] * 16
        self.solved_degree = 0

    def outputs(self, s):
        s.syn_read_valid = self.fetch_request
        s.syn_read_entry = self.next_entry
        s.solved_valid = self.solved_valid
        s.solved_entry = self.solved_entry
        s.solved_is_read = self.solved_is_read
        s.solved_locator = self.solved_locator
        s.solved_evaluator = self.solved_evaluator
        s.solved_degree = self.solved_degree

    def clock(self, s):
        pop = len(self.queue) != 0 and not self.fetch_request and self.fetch_delay == [0, 0] and not self.staged
        output_free = not self.solved_valid or s.solved_ready
        advance = self.active and (not self.last_step or output_free)
        finish = self.active and self.last_step and output_free
        load = self.staged and (not self.active or finish)
        head = self.queue[0] if self.queue else (0, 0)

        # Result register, from the last step of the arrays
        if advance:
            erasure = self.step < len(self.erasures)
            locator = self.erasures[self.step] if erasure else 0
            rs.solver_step(self.state, erasure, locator)
        if finish:
            self.solved_entry = self.line_entry
            self.solved_is_read = self.line_is_read
            self.solved_locator = list(self.state.delta[rs.T2:rs.MARKER + 1])
            self.solved_evaluator = list(self.state.delta[0:rs.T2])
            self.solved_degree = rs.errata_degree(self.state.k, len(self.erasures))
        if s.reset:
            self.solved_valid = 0
        elif finish:
            self.solved_valid = 1
        elif s.solved_ready:
            self.solved_valid = 0

        # Step control. A load replaces the arrays in the cycle of the last step.
        if load:
            self.line_entry = self.next_entry
            self.line_is_read = self.next_is_read
            self.erasures = rs.erasure_sequence(self.staged_mask)
            self.state = rs.SolverState(bytes_of(self.staged_syndromes, rs.T2))
        if s.reset:
            self.active = 0
            self.step = 0
            self.last_step = 0
        elif load:
            self.active = 1
            self.step = 0
            self.last_step = 0
        elif advance:
            self.active = int(not self.last_step)
            self.step = (self.step + 1) & 15
            self.last_step = int(self.step == STEPS - 1)

        # Fetch and staging
        grant = s.syn_read_grant
        if self.fetch_delay[1]:
            self.staged_syndromes = s.syn_rdata_syndromes
            self.staged_mask = s.syn_rdata_mask
        if pop:
            self.next_entry, self.next_is_read = head
        if s.reset:
            self.fetch_request = 0
            self.fetch_delay = [0, 0]
            self.staged = 0
        else:
            if pop:
                self.fetch_request = 1
            elif grant:
                self.fetch_request = 0
            if self.fetch_delay[1]:
                self.staged = 1
            elif load:
                self.staged = 0
            self.fetch_delay = [int(bool(grant)), self.fetch_delay[0]]

        # Queue in landing order
        if s.reset:
            self.queue = []
        else:
            if pop:
                self.queue.pop(0)
            if s.dirty_push:
                self.queue.append((s.dirty_entry, s.dirty_is_read))


class Corrector:
    """Chien search and Forney at P positions a cycle, RAW read, write."""

    def __init__(self, positions):
        self.groups = (rs.N + positions - 1) // positions
        self.group_mask = (1 << max(1, (self.groups - 1).bit_length())) - 1
        self.held_valid = 0
        self.held = None
        self.searching = 0
        self.group = 0
        self.search = None
        self.tail_request = 0
        self.tail = None
        self.read_delay = [0, 0]
        self.out_valid = 0
        self.out_entry = 0
        self.out_is_read = 0
        self.corrected = 0
        self.dec_done = 0
        self.dec_ok = 0
        self.dec_entry = 0
        self.tail_entry = 0

    def outputs(self, s):
        s.solved_ready = int(not self.held_valid)
        s.rr_corr_valid = int(bool(self.out_valid and self.out_is_read))
        s.rr_corr_entry = self.out_entry
        s.rr_corr_data = self.corrected
        s.raw_corr_valid = int(bool(not self.out_is_read if self.out_valid else self.tail_request))
        s.raw_corr_write = self.out_valid
        s.raw_corr_entry = self.out_entry if self.out_valid else self.tail_entry
        s.raw_corr_data = self.corrected
        s.dec_done = self.dec_done
        s.dec_ok = self.dec_ok
        s.dec_entry = self.dec_entry

    def clock(self, s):
        tail_granted = self.tail_request and not self.out_valid and s.raw_corr_grant
        start = self.held_valid and not self.searching and (not self.tail_request or tail_granted)
        last_group = self.group == self.groups - 1
        capture = self.read_delay[1]
        line_ok = capture and self.tail[2]
        if self.out_valid:
            write_granted = s.rr_corr_grant if self.out_is_read else s.raw_corr_grant
        else:
            write_granted = 0

        # Outcome
        if write_granted:
            self.dec_entry = self.out_entry
        elif capture:
            self.dec_entry = self.tail_entry
        if s.reset:
            self.dec_done = 0
            self.dec_ok = 0
        else:
            self.dec_done = int(bool(write_granted or (capture and not line_ok)))
            self.dec_ok = int(bool(write_granted))

        # Corrected line. The error vector holds the tail line's values at
        # capture, because the next search starts no earlier than the read.
        if line_ok:
            self.out_entry = self.tail_entry
            self.out_is_read = self.tail[1]
            self.corrected = s.raw_rdata ^ self.tail[3]
        if s.reset:
            self.out_valid = 0
        elif line_ok:
            self.out_valid = 1
        elif write_granted:
            self.out_valid = 0

        # RAW read after the search
        if self.searching and last_group:
            self.tail = self.search
            self.tail_entry = self.search[0]
        if s.reset:
            self.tail_request = 0
            self.read_delay = [0, 0]
        else:
            if self.searching and last_group:
                self.tail_request = 1
            elif tail_granted:
                self.tail_request = 0
            self.read_delay = [int(bool(tail_granted)), self.read_delay[0]]

        # Search
        if start:
            entry, is_read, locator, evaluator, degree = self.held
            ok, errors = rs.chien_forney(locator, evaluator, degree)
            self.search = (entry, is_read, ok, rs.pack_bytes(errors[:rs.K]))
        if s.reset:
            self.searching = 0
            self.group = 0
        elif start:
            self.searching = 1
            self.group = 0
        elif self.searching:
            self.searching = int(not last_group)
            self.group = (self.group + 1) & self.group_mask

        # Input register
        take = s.solved_valid and not self.held_valid
        if take:
            self.held = (s.solved_entry, s.solved_is_read, s.solved_locator, s.solved_evaluator,
                         s.solved_degree)
        if s.reset:
            self.held_valid = 0
        elif take:
            self.held_valid = 1
        elif start:
            self.held_valid = 0


class Model:
    """mecc in the clk domain. step() takes one cycle's inputs and returns
    the outputs of that cycle, then moves every register to the next edge."""

    def __init__(self, positions=10):
        self.reset_sync = ResetSync()
        self.host = HostIf()
        self.tracker = Tracker()
        self.remap = Remap()
        self.encoder = Encoder()
        self.syndrome = Syndrome()
        self.solver = Solver()
        self.corrector = Corrector(positions)
        self.line_store = LineStore()
        self.probes = {}
        self.stats = {name: 0 for name in STATS}

    def outputs(self):
        host = self.host
        remap = self.remap
        encoder = self.encoder
        return {
            "host_cmd_ready": host.cmd_ready,
            "host_rsp_valid": host.rsp_valid,
            "host_rsp_write": host.rsp_write,
            "host_rsp_status": host.rsp_status,
            "host_rsp_rdata": host.rsp_rdata,
            "media_cmd_valid": remap.media_cmd_valid,
            "media_cmd_write": remap.media_cmd_write,
            "media_cmd_addr": remap.media_cmd_addr,
            "media_cmd_tag": remap.media_cmd_tag,
            "media_wr_valid": encoder.beat_valid,
            "media_wr_data": encoder.beat_data,
            "scan_out": 0,
        }

    def count(self, s):
        w = self.tracker.w
        stats = self.stats
        stats["accepted"] += w.accept
        stats["chained"] += w.accept and w.chained
        stats["accepted as head retires"] += w.accept and w.retire
        stats["refused, tracker full"] += bool(s.cmd_valid and self.tracker.free_count == 0)
        stats["refused, mask queue full"] += bool(s.cmd_valid and self.tracker.free_count != 0
                                                  and not w.accept)
        stats["response bypass"] += bool(w.bypass and w.head_read)
        stats["solver lines"] += s.dirty_push
        stats["erasure steps"] += bool(self.solver.active and self.solver.step < len(self.solver.erasures))
        stats["solver held at last step"] += bool(self.solver.active and self.solver.last_step
                                                  and s.solved_valid and not s.solved_ready)
        if s.dec_done:
            stats["decoded" if s.dec_ok else "decode failed"] += 1
        stats["deepest mask queue"] = max(stats["deepest mask queue"], self.tracker.mask_count)

    def step(self, inputs):
        s = Signals()
        for name, _ in CONFIG_INPUTS:
            setattr(s, name, inputs[name])

        # Wires of this cycle, from registers first
        self.reset_sync.outputs(s)
        self.host.outputs(s)
        self.line_store.outputs(s)
        self.remap.outputs(s)
        self.syndrome.outputs(s)
        self.solver.outputs(s)
        self.corrector.outputs(s)
        self.encoder.outputs(s, inputs)
        self.tracker.outputs(s, inputs)
        self.line_store.grants(s)
        self.tracker.promise(s)

        outputs = self.outputs()
        self.probes = {
            "free_count": s.free_count,
            "idle": s.idle,
            "event_corrected": s.event_corrected,
            "event_uncorrectable": s.event_uncorrectable,
            "table_done": s.table_done,
            "table_rdata": s.table_rdata,
        }

        self.internals = {name: int(getattr(s, name)) for name, _ in INTERNALS}
        self.count(s)

        # Edge at the end of the cycle
        self.tracker.clock(s, inputs)
        self.host.clock(s, inputs)
        self.remap.clock(s, inputs)
        self.encoder.clock(s, inputs)
        self.syndrome.clock(s, inputs)
        self.solver.clock(s)
        self.corrector.clock(s)
        self.line_store.clock(s)
        self.reset_sync.clock(inputs["rst_n"])
        return outputs
