# ----------------------------------------------------------------------------
# axi_lite_slave.py
# AXI4-Lite handshakes on aclk
# ----------------------------------------------------------------------------

IDLE = 0
WRITE_ACCEPT = 1
READ_ACCEPT = 2
WRITE_WAIT = 3
READ_WAIT = 4
WRITE_RESPONSE = 5
READ_RESPONSE = 6

SLVERR = 2


class AxiLiteSlave:
    def __init__(self):
        self.state = IDLE
        self.request = 0
        self.request_write = 0
        self.address = 0
        self.write_data = 0
        self.bresp = 0
        self.rresp = 0
        self.rdata = 0

    def step(self, areset, axi, core_block, busy, pulse, response_code, response_data):
        if areset:
            self.state = IDLE
            self.request = 0
            self.request_write = 0
            self.address = 0
            self.write_data = 0
            self.bresp = 0
            self.rresp = 0
            self.rdata = 0
            return

        state = self.state
        self.request = int(state in (WRITE_ACCEPT, READ_ACCEPT))

        if state == IDLE:
            if core_block or busy:
                pass
            elif axi.s_axi_awvalid and axi.s_axi_wvalid:
                self.state = WRITE_ACCEPT
            elif axi.s_axi_arvalid:
                self.state = READ_ACCEPT
        elif state == WRITE_ACCEPT:
            self.request_write = 1
            self.address = axi.s_axi_awaddr
            self.write_data = axi.s_axi_wdata
            self.state = WRITE_WAIT
        elif state == READ_ACCEPT:
            self.request_write = 0
            self.address = axi.s_axi_araddr
            self.state = READ_WAIT
        elif state == WRITE_WAIT:
            if pulse:
                self.bresp = response_code
                self.state = WRITE_RESPONSE
            elif core_block:
                self.bresp = SLVERR
                self.state = WRITE_RESPONSE
        elif state == READ_WAIT:
            if pulse:
                self.rresp = response_code
                self.rdata = response_data
                self.state = READ_RESPONSE
            elif core_block:
                self.rresp = SLVERR
                self.rdata = 0
                self.state = READ_RESPONSE
        elif state == WRITE_RESPONSE:
            if axi.s_axi_bready:
                self.state = IDLE
        elif state == READ_RESPONSE:
            if axi.s_axi_rready:
                self.state = IDLE
