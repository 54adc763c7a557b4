// Logic of release 1.1 put into the routed design of release 1.0. Each
// output is the new D input of a register, named by its instance in the
// synthesized netlists, for the registers whose next state changes and for
// some new ones. An input is a register output or a port (port: prefix),
// the net on a register input of 1.0 (released: prefix), or a net of the
// synthesized netlist of 1.0 (net: prefix). The cone stage proves each
// output equal to the next state in the synthesis of the patched RTL.
module sat_fronts (
  input  \port:psel ,
  input  \port:pwrite ,
  input  \port:pwdata[4] ,
  input  \port:paddr[2] ,
  input  \port:paddr[3] ,
  input  \port:paddr[4] ,
  input  \port:paddr[5] ,
  input  \port:paddr[6] ,
  input  \port:paddr[7] ,
  input  \port:paddr[8] ,
  input  \port:paddr[9] ,
  input  \port:paddr[10] ,
  input  \port:paddr[11] ,
  input  \u_regs.pready_reg/QN ,
  input  \u_regs.waiting_q_reg/QN ,
  input  \u_regs.pslverr_reg/QN ,
  input  \u_regs.u_apb_reset_sync.u_sync.q_reg/QN ,
  input  \u_regs.apb_link_reset_reg/QN ,
  input  \u_regs.status_valid_q_reg/QN ,
  input  \u_regs.clip_count_q[0]_reg/QN ,
  input  \u_regs.clip_count_q[1]_reg/QN ,
  input  \u_regs.clip_count_q[2]_reg/QN ,
  input  \u_regs.clip_count_q[3]_reg/QN ,
  input  \u_regs.clip_count_q[4]_reg/QN ,
  input  \u_regs.clip_count_q[5]_reg/QN ,
  input  \u_regs.clip_count_q[6]_reg/QN ,
  input  \u_regs.clip_count_q[7]_reg/QN ,
  input  \u_bridge.status_clip_count[0]_reg/QN ,
  input  \u_bridge.status_clip_count[1]_reg/QN ,
  input  \u_bridge.status_clip_count[2]_reg/QN ,
  input  \u_bridge.status_clip_count[3]_reg/QN ,
  input  \u_bridge.status_clip_count[4]_reg/QN ,
  input  \u_bridge.status_clip_count[5]_reg/QN ,
  input  \u_bridge.status_clip_count[6]_reg/QN ,
  input  \u_bridge.status_clip_count[7]_reg/QN ,
  input  \u_correct.last_clip_count[0]_reg/QN ,
  input  \u_correct.last_clip_count[1]_reg/QN ,
  input  \u_correct.last_clip_count[2]_reg/QN ,
  input  \u_correct.last_clip_count[3]_reg/QN ,
  input  \u_correct.last_clip_count[4]_reg/QN ,
  input  \u_correct.last_clip_count[5]_reg/QN ,
  input  \u_correct.last_clip_count[6]_reg/QN ,
  input  \u_correct.last_clip_count[7]_reg/QN ,
  input  \u_regs.irq_status_q[4]_reg/QN ,
  input  \u_regs.irq_enable_q[4]_reg/QN ,
  input  \net:_66376_ ,
  input  \net:_66038_ ,
  input  \net:_35929_ ,
  input  \released:u_regs.prdata[0]_reg/D ,
  input  \released:u_regs.prdata[1]_reg/D ,
  input  \released:u_regs.prdata[2]_reg/D ,
  input  \released:u_regs.prdata[3]_reg/D ,
  input  \released:u_regs.prdata[4]_reg/D ,
  input  \released:u_regs.prdata[5]_reg/D ,
  input  \released:u_regs.prdata[6]_reg/D ,
  input  \released:u_regs.prdata[7]_reg/D ,
  input  \released:u_regs.pslverr_reg/D ,
  input  \released:u_regs.irq_reg/D ,
  output \u_regs.prdata[0]_reg/D ,
  output \u_regs.prdata[1]_reg/D ,
  output \u_regs.prdata[2]_reg/D ,
  output \u_regs.prdata[3]_reg/D ,
  output \u_regs.prdata[4]_reg/D ,
  output \u_regs.prdata[5]_reg/D ,
  output \u_regs.prdata[6]_reg/D ,
  output \u_regs.prdata[7]_reg/D ,
  output \u_regs.pslverr_reg/D ,
  output \u_regs.irq_reg/D ,
  output \u_regs.irq_status_q[4]_reg/D ,
  output \u_regs.irq_enable_q[4]_reg/D ,
  output \u_regs.clip_count_q[0]_reg/D ,
  output \u_regs.clip_count_q[1]_reg/D ,
  output \u_regs.clip_count_q[2]_reg/D ,
  output \u_regs.clip_count_q[3]_reg/D ,
  output \u_regs.clip_count_q[4]_reg/D ,
  output \u_regs.clip_count_q[5]_reg/D ,
  output \u_regs.clip_count_q[6]_reg/D ,
  output \u_regs.clip_count_q[7]_reg/D ,
  output \u_bridge.status_clip_count[0]_reg/D ,
  output \u_bridge.status_clip_count[1]_reg/D ,
  output \u_bridge.status_clip_count[2]_reg/D ,
  output \u_bridge.status_clip_count[3]_reg/D ,
  output \u_bridge.status_clip_count[4]_reg/D ,
  output \u_bridge.status_clip_count[5]_reg/D ,
  output \u_bridge.status_clip_count[6]_reg/D ,
  output \u_bridge.status_clip_count[7]_reg/D 
);

  // register values (the flops give QN)
  wire       apb_reset = \u_regs.u_apb_reset_sync.u_sync.q_reg/QN ;
  wire       link_reset = ~\u_regs.apb_link_reset_reg/QN ;
  wire       pready = ~\u_regs.pready_reg/QN ;
  wire       waiting = ~\u_regs.waiting_q_reg/QN ;
  wire       pslverr = ~\u_regs.pslverr_reg/QN ;
  wire       status_valid = ~\u_regs.status_valid_q_reg/QN ;
  wire       irq_status = ~\u_regs.irq_status_q[4]_reg/QN ;
  wire       irq_enable = ~\u_regs.irq_enable_q[4]_reg/QN ;
  wire [7:0] clip_count = ~{\u_regs.clip_count_q[7]_reg/QN , \u_regs.clip_count_q[6]_reg/QN , \u_regs.clip_count_q[5]_reg/QN , \u_regs.clip_count_q[4]_reg/QN , \u_regs.clip_count_q[3]_reg/QN , \u_regs.clip_count_q[2]_reg/QN , \u_regs.clip_count_q[1]_reg/QN , \u_regs.clip_count_q[0]_reg/QN };
  wire [7:0] status_clip = ~{\u_bridge.status_clip_count[7]_reg/QN , \u_bridge.status_clip_count[6]_reg/QN , \u_bridge.status_clip_count[5]_reg/QN , \u_bridge.status_clip_count[4]_reg/QN , \u_bridge.status_clip_count[3]_reg/QN , \u_bridge.status_clip_count[2]_reg/QN , \u_bridge.status_clip_count[1]_reg/QN , \u_bridge.status_clip_count[0]_reg/QN };
  wire [7:0] last_clip = ~{\u_correct.last_clip_count[7]_reg/QN , \u_correct.last_clip_count[6]_reg/QN , \u_correct.last_clip_count[5]_reg/QN , \u_correct.last_clip_count[4]_reg/QN , \u_correct.last_clip_count[3]_reg/QN , \u_correct.last_clip_count[2]_reg/QN , \u_correct.last_clip_count[1]_reg/QN , \u_correct.last_clip_count[0]_reg/QN };
  wire [9:0] word = {\port:paddr[11] , \port:paddr[10] , \port:paddr[9] , \port:paddr[8] , \port:paddr[7] , \port:paddr[6] , \port:paddr[5] , \port:paddr[4] , \port:paddr[3] , \port:paddr[2] };
  wire [7:0] released_prdata = {\released:u_regs.prdata[7]_reg/D , \released:u_regs.prdata[6]_reg/D , \released:u_regs.prdata[5]_reg/D , \released:u_regs.prdata[4]_reg/D , \released:u_regs.prdata[3]_reg/D , \released:u_regs.prdata[2]_reg/D , \released:u_regs.prdata[1]_reg/D , \released:u_regs.prdata[0]_reg/D };

  // Terms of 1.0 taken from its netlist: the status capture (inverted
  // there), the captured spectrum count against the held one, and the
  // snapshot load. The load ends a clk_smp to clk_div4 path with little
  // slack, so it is taken where 1.0 forms it, not rebuilt from
  // status_settle_q's next state, which missed setup by 96 ps.
  wire capture = ~\net:_66376_ ;
  wire spectrum_differs = \net:_66038_ ;
  wire status_load = \net:_35929_ ;

  // APB accesses that 1.0 decodes in this cycle
  wire access = !apb_reset && !pready && !waiting && \port:psel ;
  wire read = access && !\port:pwrite ;
  wire write = access && \port:pwrite ;

  wire read_id = read && word == 10'h000;
  wire read_irq_status = read && word == 10'h005;
  wire read_irq_enable = read && word == 10'h006;
  wire read_clip = read && word == 10'h016;

  // new read terms
  reg [7:0] prdata;

  always @* begin
    prdata = released_prdata;
    if (read_clip) prdata = clip_count;
    if (read_irq_status) prdata[4] = irq_status;
    if (read_irq_enable) prdata[4] = irq_enable;
    if (read_id) prdata[1:0] = 2'b10;
  end

  assign {\u_regs.prdata[7]_reg/D , \u_regs.prdata[6]_reg/D , \u_regs.prdata[5]_reg/D , \u_regs.prdata[4]_reg/D , \u_regs.prdata[3]_reg/D , \u_regs.prdata[2]_reg/D , \u_regs.prdata[1]_reg/D , \u_regs.prdata[0]_reg/D } = prdata;

  // A read of 0x058 no longer fails, so the error flag keeps its value, as
  // for any other register read.
  assign \u_regs.pslverr_reg/D = read_clip ? pslverr : \released:u_regs.pslverr_reg/D ;

  // the CLIP bit, its enable and the interrupt
  wire clip_set = capture && status_valid && spectrum_differs && status_clip != 8'd0;
  wire clip_clear = write && word == 10'h005 && \port:pwdata[4] ;

  assign \u_regs.irq_status_q[4]_reg/D = !apb_reset && (clip_set || (irq_status && !clip_clear));
  assign \u_regs.irq_enable_q[4]_reg/D = !apb_reset && (write && word == 10'h006 ? \port:pwdata[4] : irq_enable);
  assign \u_regs.irq_reg/D = \released:u_regs.irq_reg/D || (!apb_reset && irq_status && irq_enable);

  // the count, captured with the other status registers
  assign {\u_regs.clip_count_q[7]_reg/D , \u_regs.clip_count_q[6]_reg/D , \u_regs.clip_count_q[5]_reg/D , \u_regs.clip_count_q[4]_reg/D , \u_regs.clip_count_q[3]_reg/D , \u_regs.clip_count_q[2]_reg/D , \u_regs.clip_count_q[1]_reg/D , \u_regs.clip_count_q[0]_reg/D } = link_reset ? 8'd0 : capture ? status_clip : clip_count;

  // the count joins the held snapshot
  assign {\u_bridge.status_clip_count[7]_reg/D , \u_bridge.status_clip_count[6]_reg/D , \u_bridge.status_clip_count[5]_reg/D , \u_bridge.status_clip_count[4]_reg/D , \u_bridge.status_clip_count[3]_reg/D , \u_bridge.status_clip_count[2]_reg/D , \u_bridge.status_clip_count[1]_reg/D , \u_bridge.status_clip_count[0]_reg/D } = status_load ? last_clip : status_clip;

endmodule
