from . import datapath, rls
from .fixed import wrap

WORD_ID = 0
WORD_CTRL = 1
WORD_STATUS = 2
WORD_UPDATE_CYCLES = 3
WORD_UPDATE_COUNT = 4
WORD_SKIP_COUNT = 5
WORD_DELAY = 8
WORD_GAIN = 9
WORD_OBS_DELAY = 10
WORD_LAMBDA = 11
WORD_DELTA = 12
WORD_THRESH = 13
WORD_TAP = 64
WORD_COEF = 128
BLOCK_ID = 0x5349_4301

CAPTURE_MOD16 = 3
THRESH_CYCLE = 18
Q_CYCLE = 97
D_CYCLE = 140

MASK32 = 0xFFFF_FFFF
INVALID_I = -(1 << 15)


def merge(previous, data, strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return (previous & ~mask) | (data & mask)


def sign_extend(value, bits):
    return wrap(value, bits) & MASK32


class Control:
    """Reset pipeline, frame counter, port registers, register file and AXI front end."""

    def __init__(self, leak_taps=12):
        self.leak_taps = leak_taps

        # reset pipeline, all replicas equal
        self.port_rst_n = 0
        self.stage_rst_n = 0
        self.unit_rst_n = 0
        self.axi_rst_n = 0

        # frame counter
        self.frame_run = 0
        self.frame_start = 0
        self.frame_cycle = 0
        self.frame_index = 0

        # port registers
        self.rx_valid = 0
        self.rx_i = 0
        self.rx_q = 0
        self.tx_valid_port = 0
        self.tx_i_port = 0
        self.tx_q_port = 0
        self.obs_valid_port = 0
        self.obs_i_port = 0
        self.obs_q_port = 0

        # holding registers and entries
        self.tx_held = 0
        self.tx_hold = (0, 0)
        self.obs_held = 0
        self.obs_hold = (0, 0)
        self.entry_open = 1
        self.entry_take = 0
        self.tx_entry = (0, 0)
        self.obs_entry = (0, 0, 0)

        # register file
        self.ack = 0
        self.write_valid = 0
        self.write_word = 0
        self.read_data = 0
        self.cancel_en = 0
        self.adapt_en = 0
        self.restart = 0
        self.commit_pending = 0
        self.delay_shadow = 0
        self.g3_shadow = 0
        self.g5_shadow = 0
        self.obs_delay_raw = 0
        self.lambda_raw = 8
        self.delta_exp = 8
        self.thresh = 0
        self.shadow_open = 1
        self.tap_shadow_i = [0] * leak_taps
        self.tap_shadow_q = [0] * leak_taps
        self.active_open = 1
        self.delay = 0
        self.phase = 0
        self.g3 = 0
        self.g5 = 0
        self.taps_i = [0] * leak_taps
        self.taps_q = [0] * leak_taps
        self.flag_tx_overrun = 0
        self.flag_obs_overrun = 0
        self.flag_reload = 0
        self.flag_misaligned = 0
        self.done_open = 1
        self.skip_open = 1
        self.done_seen = 0
        self.skip_seen = 0
        self.update_count = 0
        self.skip_count = 0

        # axi front end
        self.aw_full = 0
        self.aw_addr = 0
        self.w_full = 0
        self.w_data = 0
        self.w_strb = 0
        self.ar_full = 0
        self.ar_addr = 0
        self.read_older = 0
        self.req = 0
        self.req_write = 0
        self.req_addr = 0
        self.req_data = 0
        self.req_strb = 0
        self.bvalid = 0
        self.rvalid = 0
        self.rdata = 0
        self.awready = 0
        self.wready = 0
        self.arready = 0

    # derived signals
    def entries_shown(self):
        """Entries at the outputs of the port unit, passed around their registers in cycle 0 of a window."""
        if not self.entry_take:
            return self.tx_entry, self.obs_entry
        run = self.frame_run
        obs_accept = self.obs_valid_port and (run or self.tx_valid_port)
        if self.tx_valid_port:
            tx = (self.tx_i_port, self.tx_q_port)
        elif self.tx_held:
            tx = self.tx_hold
        else:
            tx = (0, 0)
        if obs_accept:
            obs = (1, INVALID_I + 1 if self.obs_i_port == INVALID_I else self.obs_i_port, self.obs_q_port)
        elif self.obs_held:
            obs = (1,) + self.obs_hold
        else:
            obs = (0, 0, 0)
        return tx, obs

    @property
    def core_running(self):
        return self.port_rst_n & self.stage_rst_n & self.unit_rst_n

    @property
    def obs_delay(self):
        return min(self.obs_delay_raw, 240)

    @property
    def lambda_s(self):
        return max(4, min(12, self.lambda_raw))

    def shadowed(self, address):
        word = address >> 2
        if word in (WORD_DELAY, WORD_GAIN):
            return True
        return (address >> 8) == 1 and ((address >> 3) & 0x1F) < self.leak_taps

    def read_mux(self, address, engine):
        word = address >> 2
        if word == WORD_ID:
            return BLOCK_ID
        if word == WORD_CTRL:
            return self.commit_pending << 3 | self.adapt_en << 1 | self.cancel_en
        if word == WORD_STATUS:
            return (self.flag_misaligned << 6 | self.frame_run << 5 | self.flag_reload << 4
                    | engine.busy << 3 | self.flag_obs_overrun << 2 | self.flag_tx_overrun << 1
                    | self.commit_pending)
        if word == WORD_UPDATE_CYCLES:
            return engine.update_cycles
        if word == WORD_UPDATE_COUNT:
            return self.update_count
        if word == WORD_SKIP_COUNT:
            return self.skip_count
        if word == WORD_DELAY:
            return self.delay_shadow
        if word == WORD_GAIN:
            return self.g5_shadow << 8 | self.g3_shadow
        if word == WORD_OBS_DELAY:
            return self.obs_delay_raw
        if word == WORD_LAMBDA:
            return self.lambda_raw
        if word == WORD_DELTA:
            return self.delta_exp
        if word == WORD_THRESH:
            return self.thresh
        if WORD_TAP <= word < WORD_TAP + 2 * self.leak_taps:
            tap = (word - WORD_TAP) >> 1
            value = self.tap_shadow_q[tap] if word & 1 else self.tap_shadow_i[tap]
            return sign_extend(value, 18)
        if WORD_COEF <= word < WORD_COEF + 24:
            j = (word - WORD_COEF) >> 1
            coef = engine.coef[j]
            return sign_extend(coef[word & 1], 18)
        return 0

    def edge(self, pins, aclk_edge, scan_en, engine):
        """Advance every control register by one clk edge, with the engine outputs as they stood before it."""
        unit = self.unit_rst_n
        run = self.frame_run
        cycle = self.frame_cycle

        # inport, combinational
        take = run and cycle == 0
        obs_accept = self.obs_valid_port and (run or self.tx_valid_port)
        obs_i_entered = INVALID_I + 1 if self.obs_i_port == INVALID_I else self.obs_i_port
        tx_overrun = self.tx_valid_port & self.tx_held
        obs_overrun = int(bool(obs_accept and self.obs_held))
        tx_misaligned = int(bool(self.tx_valid_port and run and cycle != 1))

        # register file, combinational
        access = self.req and not self.ack
        write_ctrl = self.write_valid and self.write_word == WORD_CTRL and self.req_strb & 1
        write_status = self.write_valid and self.write_word == WORD_STATUS and self.req_strb & 1
        commit_write = bool(write_ctrl and self.req_data >> 3 & 1)
        copy = self.commit_pending and (not run or cycle == 0)
        pending_next = int(commit_write or (self.commit_pending and not copy))
        req_word = self.req_addr >> 2
        req_tap = WORD_TAP <= req_word < WORD_TAP + 2 * self.leak_taps

        # the front end sees the clk registers before this edge, and they see its request before it
        req = self.req
        req_write = self.req_write
        req_addr = self.req_addr
        data = self.req_data
        strobe = self.req_strb
        read_value = self.read_mux(req_addr, engine) if access and not req_write else None
        if aclk_edge:
            self._axi_edge(pins)
        if read_value is not None:
            self.read_data = read_value

        # reset pipeline
        self.unit_rst_n = self.stage_rst_n
        self.stage_rst_n = self.port_rst_n
        self.port_rst_n = int(pins.get("rst_n", 0))

        # frame counter
        if not unit:
            self.frame_run = 0
            self.frame_start = 0
            self.frame_cycle = 0
            self.frame_index = 0
        elif not run:
            if self.tx_valid_port:
                self.frame_run = 1
                self.frame_cycle = 2
        else:
            self.frame_cycle = (cycle + 1) & 15
            self.frame_start = int(cycle == 15)
            if cycle == 15:
                self.frame_index = (self.frame_index + 1) & 255

        # entries, behind a gate opened one cycle ahead
        if self.entry_open or scan_en:
            if not unit:
                self.tx_entry = (0, 0)
                self.obs_entry = (0, 0, 0)
            else:
                if self.tx_valid_port:
                    self.tx_entry = (self.tx_i_port, self.tx_q_port)
                elif self.tx_held:
                    self.tx_entry = self.tx_hold
                else:
                    self.tx_entry = (0, 0)
                if obs_accept:
                    self.obs_entry = (1, obs_i_entered, self.obs_q_port)
                elif self.obs_held:
                    self.obs_entry = (1,) + self.obs_hold
                else:
                    self.obs_entry = (0, 0, 0)
        self.entry_open = int(not unit or (run and cycle == 15))
        self.entry_take = int(bool(unit and run and cycle == 15))

        # holding registers
        if self.tx_valid_port or scan_en:
            self.tx_hold = (self.tx_i_port, self.tx_q_port)
        if self.obs_valid_port or scan_en:
            self.obs_hold = (obs_i_entered, self.obs_q_port)
        if not unit:
            self.tx_held = 0
            self.obs_held = 0
        else:
            self.tx_held = int(not take and (self.tx_held or self.tx_valid_port))
            self.obs_held = int(not take and (self.obs_held or obs_accept))

        # port registers
        self.rx_i = wrap(pins.get("rx_in_i", 0), 16)
        self.rx_q = wrap(pins.get("rx_in_q", 0), 16)
        self.tx_i_port = wrap(pins.get("tx_i", 0), 16)
        self.tx_q_port = wrap(pins.get("tx_q", 0), 16)
        self.obs_i_port = wrap(pins.get("obs_i", 0), 16)
        self.obs_q_port = wrap(pins.get("obs_q", 0), 16)
        if not unit:
            self.rx_valid = 0
            self.tx_valid_port = 0
            self.obs_valid_port = 0
        else:
            self.rx_valid = int(bool(pins.get("rx_in_valid", 0)))
            self.tx_valid_port = int(bool(pins.get("tx_valid", 0)))
            self.obs_valid_port = int(bool(pins.get("obs_valid", 0)))

        # register file: write stage, using the request stage of the previous edge
        if self.active_open or scan_en:
            if not unit:
                self.delay = self.phase = self.g3 = self.g5 = 0
                self.taps_i = [0] * self.leak_taps
                self.taps_q = [0] * self.leak_taps
            elif copy:
                self.delay = self.delay_shadow & 0xFF
                self.phase = self.delay_shadow >> 8
                self.g3 = self.g3_shadow
                self.g5 = self.g5_shadow
                self.taps_i = list(self.tap_shadow_i)
                self.taps_q = list(self.tap_shadow_q)
        self.active_open = int(not unit or pending_next)

        if self.shadow_open or scan_en:
            if not unit:
                self.tap_shadow_i = [0] * self.leak_taps
                self.tap_shadow_q = [0] * self.leak_taps
            elif self.write_valid and WORD_TAP <= self.write_word < WORD_TAP + 2 * self.leak_taps:
                tap = (self.write_word - WORD_TAP) >> 1
                if self.write_word & 1:
                    self.tap_shadow_q[tap] = merge(self.tap_shadow_q[tap], data, strobe) & 0x3FFFF
                else:
                    self.tap_shadow_i[tap] = merge(self.tap_shadow_i[tap], data, strobe) & 0x3FFFF
        self.shadow_open = int(not unit or (access and req_write and req_tap))

        if not unit:
            self.cancel_en = self.adapt_en = self.restart = self.commit_pending = 0
            self.delay_shadow = self.g3_shadow = self.g5_shadow = 0
            self.obs_delay_raw = 0
            self.lambda_raw = 8
            self.delta_exp = 8
            self.thresh = 0
            self.flag_tx_overrun = self.flag_obs_overrun = 0
            self.flag_reload = self.flag_misaligned = 0
        else:
            if write_ctrl:
                self.cancel_en = data & 1
                self.adapt_en = data >> 1 & 1
            self.restart = int(bool(write_ctrl and data >> 2 & 1))
            self.commit_pending = pending_next
            if self.write_valid:
                word = self.write_word
                if word == WORD_DELAY:
                    self.delay_shadow = merge(self.delay_shadow, data, strobe) & 0x7FF
                elif word == WORD_GAIN:
                    if strobe & 1:
                        self.g3_shadow = data & 15
                    if strobe & 2:
                        self.g5_shadow = data >> 8 & 15
                elif word == WORD_OBS_DELAY:
                    self.obs_delay_raw = merge(self.obs_delay_raw, data, strobe) & 0xFF
                elif word == WORD_LAMBDA:
                    self.lambda_raw = merge(self.lambda_raw, data, strobe) & 0xF
                elif word == WORD_DELTA:
                    self.delta_exp = merge(self.delta_exp, data, strobe) & 0x3F
                elif word == WORD_THRESH:
                    self.thresh = merge(self.thresh, data, strobe) & 0xFFFF
            clear = data if write_status else 0
            self.flag_tx_overrun = int(bool(self.flag_tx_overrun and not clear >> 1 & 1) or tx_overrun)
            self.flag_obs_overrun = int(bool(self.flag_obs_overrun and not clear >> 2 & 1) or obs_overrun)
            self.flag_reload = int(bool(self.flag_reload and not clear >> 4 & 1) or engine.reload)
            self.flag_misaligned = int(bool(self.flag_misaligned and not clear >> 6 & 1) or tx_misaligned)

        # update counters
        if self.done_open or scan_en:
            if not unit:
                self.update_count = 0
            elif self.done_seen:
                self.update_count = (self.update_count + 1) & MASK32
        if self.skip_open or scan_en:
            if not unit:
                self.skip_count = 0
            elif self.skip_seen:
                self.skip_count = (self.skip_count + 1) & MASK32
        if not unit:
            self.done_open = self.skip_open = 1
            self.done_seen = self.skip_seen = 0
        else:
            self.done_open = self.done_seen = int(engine.done)
            self.skip_open = self.skip_seen = int(engine.skip)

        # register file: request stage
        self.write_word = req_word
        if not unit:
            self.ack = 0
            self.write_valid = 0
        else:
            self.write_valid = int(bool(access and req_write))
            self.ack = req

    def _axi_edge(self, pins):
        """aclk edge of the front end, which sees the clk registers as they stand before it."""
        awvalid = int(bool(pins.get("s_axi_awvalid", 0)))
        wvalid = int(bool(pins.get("s_axi_wvalid", 0)))
        arvalid = int(bool(pins.get("s_axi_arvalid", 0)))
        bready = int(bool(pins.get("s_axi_bready", 0)))
        rready = int(bool(pins.get("s_axi_rready", 0)))
        aw_take = awvalid & self.awready
        w_take = wvalid & self.wready
        ar_take = arvalid & self.arready
        done = self.req & self.ack
        held_off = self.commit_pending and self.shadowed(self.aw_addr)
        write_ready = self.aw_full and self.w_full and not held_off
        read_ready = self.ar_full
        free = self.core_running and not self.req and not self.ack
        issue_write = int(bool(free and write_ready and not (read_ready and self.read_older)))
        issue_read = int(bool(free and read_ready and not issue_write))

        aw_full_next = int(bool((self.aw_full and not issue_write) or aw_take))
        w_full_next = int(bool((self.w_full and not issue_write) or w_take))
        ar_full_next = int(bool((self.ar_full and not issue_read) or ar_take))
        req_next = int(bool((self.req and not done) or issue_write or issue_read))
        req_write_next = issue_write if (issue_write or issue_read) else self.req_write
        bvalid_next = int(bool((self.bvalid and not bready) or (done and self.req_write)))
        rvalid_next = int(bool((self.rvalid and not rready) or (done and not self.req_write)))
        write_busy_next = (req_next and req_write_next) or bvalid_next
        read_busy_next = (req_next and not req_write_next) or rvalid_next

        if not self.axi_rst_n:
            self.rdata = 0
        elif done and not self.req_write:
            self.rdata = self.read_data
        if issue_write:
            self.req_addr = self.aw_addr
            self.req_data = self.w_data
            self.req_strb = self.w_strb
        elif issue_read:
            self.req_addr = self.ar_addr
        if aw_take:
            self.aw_addr = int(pins.get("s_axi_awaddr", 0)) & 0xFFF
        if w_take:
            self.w_data = int(pins.get("s_axi_wdata", 0)) & MASK32
            self.w_strb = int(pins.get("s_axi_wstrb", 0)) & 15
        if ar_take:
            self.ar_addr = int(pins.get("s_axi_araddr", 0)) & 0xFFF

        if not self.axi_rst_n:
            self.aw_full = self.w_full = self.ar_full = self.read_older = 0
            self.req = self.req_write = 0
        else:
            self.read_older = int(bool(ar_full_next and ((not (aw_full_next and w_full_next))
                                                          if ar_take else self.read_older)))
            self.aw_full = aw_full_next
            self.w_full = w_full_next
            self.ar_full = ar_full_next
            self.req = req_next
            self.req_write = req_write_next

        # the valid and ready outputs clear on the pin too, an edge ahead of the rest
        aresetn = int(bool(pins.get("aresetn", 0)))
        if not (self.axi_rst_n and aresetn):
            self.bvalid = self.rvalid = 0
            self.awready = self.wready = self.arready = 0
        else:
            running = self.core_running
            self.bvalid = bvalid_next
            self.rvalid = rvalid_next
            self.awready = int(bool(running and not aw_full_next and not write_busy_next))
            self.wready = int(bool(running and not w_full_next and not write_busy_next))
            self.arready = int(bool(running and not ar_full_next and not read_busy_next))
        self.axi_rst_n = aresetn


class Engine:
    """RLS sequencer timing around the arithmetic of rls.RlsEngine, and the active coefficient set of the PA model."""

    IDLE, UPDATE, INIT = 0, 1, 2

    def __init__(self):
        self.math = rls.RlsEngine()
        self.armed = 0
        self.restart_pending = 1
        self.mode = self.IDLE
        self.count = 0
        self.done = 0
        self.skip = 0
        self.reload = 0
        self.update_cycles = 0
        self.below_thresh = 0
        self.status = None
        self.captured = None
        self.clear_w = 1
        self.w_next = [(0, 0)] * rls.TERMS
        self.load_en = 1
        self.reset_tail = 0
        self.coef = [(0, 0)] * rls.TERMS

    @property
    def busy(self):
        return int(self.mode != self.IDLE or self.restart_pending)

    def last_write(self):
        return rls.UPDATE_CYCLES

    def edge(self, unit, pa_unit, frame, settings, u, ring):
        run, start, cycle, index = frame
        adapt_en, restart, lambda_s, delta_exp, thresh, obs_delay = settings
        mode = self.mode
        count = self.count

        pre_capture = run and cycle == 15 and index & 15 == CAPTURE_MOD16 - 1
        capture_window = run and start and index & 15 == CAPTURE_MOD16
        capture = capture_window and self.armed and mode == self.IDLE and not self.restart_pending
        take = self.restart_pending and not restart
        finish = mode == self.UPDATE and count == self.last_write() and self.status == "done"
        skip_threshold = mode == self.UPDATE and count == THRESH_CYCLE and self.below_thresh

        # the arithmetic of the update runs where the sign of q is known
        if unit and mode == self.UPDATE and count == Q_CYCLE:
            captured = self.captured
            d_valid, d = ring.read(captured["d_window"])
            result = self.math.update(captured["u"], d_valid, d, captured["s"], captured["thresh"])
            self.status = result.status
        skip_reload = mode == self.UPDATE and count == Q_CYCLE and self.status == "reload"
        skip_observation = mode == self.UPDATE and count == D_CYCLE and self.status == "abandon"

        clear_w = self.clear_w
        w_next = self.w_next
        if not unit:
            self.armed = 0
            self.restart_pending = 1
            self.done = self.skip = self.reload = 0
            self.mode = self.IDLE
            self.count = 0
            self.update_cycles = 0
            self.status = None
        else:
            if pre_capture:
                self.armed = int(bool(adapt_en))
            elif capture_window:
                self.armed = 0
            if restart:
                self.restart_pending = 1
            elif take:
                self.restart_pending = 0
            self.done = int(bool(finish and not take))
            self.skip = int(bool((capture_window and not capture) or skip_threshold or skip_reload
                                 or skip_observation or (take and mode == self.UPDATE)))
            self.reload = int(bool(skip_reload and not take))
            if finish and not take and self.last_write() > self.update_cycles:
                self.update_cycles = self.last_write()

            if take:
                self.mode, self.count = self.INIT, 1
                self.math.init(delta_exp)
            elif mode == self.IDLE:
                self.count = 0
                if capture:
                    self.mode, self.count = self.UPDATE, 1
                    uu = sum(x * x + y * y for x, y in u)
                    self.below_thresh = int((uu >> 18) < thresh)
                    self.status = None
                    self.captured = {"u": list(u), "s": lambda_s, "thresh": thresh,
                                     "d_window": (index + 4 - min(obs_delay, rls.OBS_DELAY_MAX)) & 255}
            elif mode == self.INIT:
                if count == rls.INIT_WRITES:
                    self.mode, self.count = self.IDLE, 0
                else:
                    self.count = count + 1
            else:
                if skip_threshold or skip_observation or finish:
                    self.mode, self.count = self.IDLE, 0
                elif skip_reload:
                    self.mode, self.count = self.INIT, 1
                else:
                    self.count = count + 1


        # coefficients: cleared one cycle after a restart is taken, final at the end of pass e
        if clear_w:
            self.w_next = [(0, 0)] * rls.TERMS
        elif unit and finish:
            self.w_next = list(self.math.w)
        self.clear_w = int(bool(not unit or take))

        # active set of the pa model, loaded at the end of cycle 1 of a capture window
        if self.load_en:
            if not pa_unit or self.reset_tail:
                self.coef = [(0, 0)] * rls.TERMS
            else:
                self.coef = list(w_next)
        self.reset_tail = int(not pa_unit)
        self.load_en = int(bool(not pa_unit or capture_window))


class Sic:
    def __init__(self, leak_taps=12):
        self.leak_taps = leak_taps
        self.control = Control(leak_taps)
        self.engine = Engine()
        self._datapath_reset()
        self.middle = (0, 0, 0)
        self.cancel = (0, 0, 0)
        self.out = (0, 0, 0)
        self.estimate = (0, 0)
        self.cycle = 0

    def _datapath_reset(self):
        self.chain = datapath.TransmitChain(self.leak_taps)
        self.ring = datapath.ObsRing()
        self.windows = 0
        self.registers = {"u": [(0, 0)] * rls.TERMS, "est": (0, 0)}

    def step(self, pins):
        """Apply the input pins of one clk cycle and return the output pins of the next cycle."""
        control = self.control
        engine = self.engine
        unit = control.unit_rst_n
        run = control.frame_run
        cycle = control.frame_cycle
        index = control.frame_index

        # receive path
        middle_valid, middle_i, middle_q = self.middle
        cancel_valid = self.cancel[0]
        self.out = (cancel_valid if unit else 0,) + self.cancel[1:]
        self.cancel = (middle_valid if unit else 0,
                       max(-32768, min(32767, middle_i - self.estimate[0])),
                       max(-32768, min(32767, middle_q - self.estimate[1])))
        self.middle = (control.rx_valid if unit else 0, control.rx_i, control.rx_q)

        # transmit chain and observation ring, once a window
        u_now = self.registers["u"]
        if not unit:
            self._datapath_reset()
            estimate_next = (0, 0)
        else:
            if run and cycle == 2:
                entry = None if self.windows == 0 else control.tx_entry
                if self.windows > 0:
                    valid, i, q = control.obs_entry
                    self.ring.write(valid, (i, q))
                taps = [(wrap(i, 18), wrap(q, 18)) for i, q in zip(control.taps_i, control.taps_q)]
                self.registers = self.chain.step(entry, control.delay, control.phase, control.g3, control.g5,
                                                 engine.coef, taps)
                self.windows += 1
            if not control.cancel_en:
                estimate_next = (0, 0)
            elif run and cycle == 15:
                estimate_next = self.registers["est"]
            else:
                estimate_next = self.estimate

        # engine, with the outputs it showed before this edge kept for the register file
        shown = _Shown(engine)
        engine.edge(unit, unit, (run, control.frame_start, cycle, index),
                    (control.adapt_en, control.restart, control.lambda_s, control.delta_exp, control.thresh,
                     control.obs_delay), u_now, self.ring)
        self.estimate = estimate_next

        control.edge(pins, bool(pins.get("aclk_edge", False)), int(bool(pins.get("scan_en", 0))), shown)
        self.cycle += 1
        return self.outputs()

    def outputs(self):
        control = self.control
        return {
            "rx_out_valid": self.out[0],
            "rx_out_i": self.out[1],
            "rx_out_q": self.out[2],
            "s_axi_awready": control.awready,
            "s_axi_wready": control.wready,
            "s_axi_bvalid": control.bvalid,
            "s_axi_bresp": 0,
            "s_axi_arready": control.arready,
            "s_axi_rvalid": control.rvalid,
            "s_axi_rdata": control.rdata,
            "s_axi_rresp": 0,
        }


class _Shown:
    def __init__(self, engine):
        self.busy = engine.busy
        self.reload = engine.reload
        self.done = engine.done
        self.skip = engine.skip
        self.update_cycles = engine.update_cycles
        self.coef = engine.coef


class Master:
    """AXI4-Lite master for simulate(): writes and reads in order, each presented no earlier than its aclk cycle."""

    def __init__(self, transactions, ready=None):
        self.writes = [t for t in transactions if t["kind"] == "write"]
        self.reads = [t for t in transactions if t["kind"] == "read"]
        self.ready = ready or (lambda kind, aclk: True)
        self.write_next = 0
        self.read_next = 0
        self.aw_done = False
        self.w_done = False
        self.waiting_b = []
        self.waiting_r = []
        self.pins = {"s_axi_awvalid": 0, "s_axi_wvalid": 0, "s_axi_arvalid": 0, "s_axi_bready": 0,
                     "s_axi_rready": 0, "s_axi_awaddr": 0, "s_axi_wdata": 0, "s_axi_wstrb": 0, "s_axi_araddr": 0}

    def present(self, aclk):
        """Set the pins for aclk cycle aclk."""
        pins = self.pins
        pins["s_axi_awvalid"] = pins["s_axi_wvalid"] = pins["s_axi_arvalid"] = 0
        if self.write_next < len(self.writes) and self.writes[self.write_next]["at"] <= aclk:
            t = self.writes[self.write_next]
            pins["s_axi_awaddr"] = t["addr"]
            pins["s_axi_wdata"] = t.get("data", 0)
            pins["s_axi_wstrb"] = t.get("strb", 15)
            pins["s_axi_awvalid"] = int(not self.aw_done)
            pins["s_axi_wvalid"] = int(not self.w_done)
        if self.read_next < len(self.reads) and self.reads[self.read_next]["at"] <= aclk:
            pins["s_axi_araddr"] = self.reads[self.read_next]["addr"]
            pins["s_axi_arvalid"] = 1
        pins["s_axi_bready"] = int(bool(self.ready("b", aclk)))
        pins["s_axi_rready"] = int(bool(self.ready("r", aclk)))

    def observe(self, aclk, out, cycle):
        """Handshakes at the aclk edge that ends aclk cycle aclk, with out the outputs of that cycle."""
        pins = self.pins
        if pins["s_axi_awvalid"] and out["s_axi_awready"]:
            self.aw_done = True
        if pins["s_axi_wvalid"] and out["s_axi_wready"]:
            self.w_done = True
        if self.aw_done and self.w_done:
            t = self.writes[self.write_next]
            t["accepted"] = cycle
            self.waiting_b.append(t)
            self.write_next += 1
            self.aw_done = self.w_done = False
        if pins["s_axi_arvalid"] and out["s_axi_arready"]:
            t = self.reads[self.read_next]
            t["accepted"] = cycle
            self.waiting_r.append(t)
            self.read_next += 1
        if pins["s_axi_bready"] and out["s_axi_bvalid"] and self.waiting_b:
            self.waiting_b.pop(0)["response"] = cycle
        if pins["s_axi_rready"] and out["s_axi_rvalid"] and self.waiting_r:
            t = self.waiting_r.pop(0)
            t["response"] = cycle
            t["rdata"] = out["s_axi_rdata"]

    def reset(self):
        self.aw_done = self.w_done = False
        for t in self.waiting_b + self.waiting_r:
            t["response"] = None
        self.waiting_b = []
        self.waiting_r = []


def simulate(cycles, streams, transactions=(), rst_n_low=(), aresetn_low=(), aclk_phase=0, ready=None,
             leak_taps=12):
    """Run the block for a number of clk cycles.

    streams(c) gives the stream pins of cycle c as a dict. transactions are dicts with kind ("write" or "read"),
    addr, data, strb and at (the aclk cycle from which the master presents it); they get accepted, response (clk
    edges that end the handshake cycles, None if lost in an AXI reset) and rdata. rst_n_low and aresetn_low are
    (first, last) clk cycles of low reset pulses. aclk rises at the end of every cycle c with c % 2 == aclk_phase.
    Returns the rx outputs of every cycle as (valid, i, q).
    """
    model = Sic(leak_taps)
    master = Master(list(transactions), ready)
    out = model.outputs()
    received = []
    aclk = 0
    master.present(aclk)
    for c in range(cycles):
        pins = dict(streams(c))
        pins["rst_n"] = int(not any(first <= c <= last for first, last in rst_n_low))
        pins["aresetn"] = int(not any(first <= c <= last for first, last in aresetn_low))
        edge = c % 2 == aclk_phase
        pins["aclk_edge"] = edge
        pins.update(master.pins)
        if edge:
            master.observe(aclk, out, c + 1)
            if not pins["aresetn"]:
                master.reset()
        out = model.step(pins)
        received.append((out["rx_out_valid"], out["rx_out_i"], out["rx_out_q"]))
        if edge:
            aclk += 1
            master.present(aclk)
    return received
