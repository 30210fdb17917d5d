# Functional ECO: the register handshake mend (flow/rtl_eco.patch) in gates, on the routed database
#
# Sourced by eco.tcl after the fillers are removed and before the timing repair, on the finished
# database of the RTL without the mend. It changes the next-state logic of three register groups
# of u_ahb (mtp_ahb_slave) and nothing else; every new cell is placed beside the cells that it
# joins, and eco.tcl legalizes it with the rest locked, gives its nets new guides and routes them.
# The gates and pins named here are those of the synthesized netlist of that RTL; a name that is
# missing, or a pin on another net than the one expected, stops the stage. Sign-off's equiv check
# compares the result with the resynthesized mended RTL.
#
# With r = fabric_rst_n (the slave's rst_n), a = u_ahb/core_alive, q = drain_q and req = req_q:
#
#   drain_q  RTL:  ~r ? (req ? 6 : 7) : ~a ? 6 : q == 0 ? 0 : q - 1
#            was:  ~r ? 6 : q == 0 ? 0 : q - 1
#            Bits 2 and 1 take r & a where they took r; bit 0 takes it too and gains ~r & ~req.
#   req_tag  RTL:  (~r & q == 7) ? 0 : (r & issue) ? ~tag : tag, issue holding a
#            was:  ~a ? 0 : (r & issue) ? ~tag : tag, whose gate (_164_) stays
#            Now:  (r & old) | (tag & ~((~r & q == 7) | (r & a)))
#   req_address  enable IDLE & start & r, where it was IDLE & start

namespace eval mtp::function_eco {
  variable block [mtp::block]
  variable db [ord::get_db]
  variable added 0
  variable moved 0
}

proc mtp::function_eco::inst {name} {
  variable block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1040 "Functional ECO: no instance $name."
  }
  return $inst
}

proc mtp::function_eco::net {name} {
  variable block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1041 "Functional ECO: no net $name."
  }
  return $net
}

proc mtp::function_eco::iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1042 "Functional ECO: [$inst getName] has no pin $pin."
  }
  return $iterm
}

# The net on a pin, which must be the expected one
proc mtp::function_eco::expect {inst pin net_name} {
  set net [[iterm $inst $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    utl::error FLW 1043 "Functional ECO: [$inst getName]/$pin is on $found, expected $net_name."
  }
  return $net
}

# Move a pin from the expected net to another
proc mtp::function_eco::move {inst pin from to} {
  variable moved
  expect $inst $pin $from
  set iterm [iterm $inst $pin]
  $iterm disconnect
  $iterm connect [net $to]
  incr moved
  utl::info FLW 1044 "Functional ECO: [$inst getName]/$pin from $from to $to."
}

# A new cell: its inputs on the named nets, its output on a new net, placed at the first cell given
proc mtp::function_eco::cell {master_name name inputs output near} {
  variable block
  variable db
  variable added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1045 "Functional ECO: no cell $master_name."
  }
  if {[$block findInst $name] ne "NULL" || [$block findNet $output] ne "NULL"} {
    utl::error FLW 1046 "Functional ECO: $name or $output is already in the design."
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setSourceType TIMING
  foreach {pin net_name} $inputs {
    [iterm $inst $pin] connect [net $net_name]
  }
  set out [odb::dbNet_create $block $output]
  [iterm $inst Y] connect $out
  lassign [[inst $near] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
  return $inst
}

namespace eval mtp::function_eco {
  # Register and gate names of the synthesized netlist
  set drain0 [inst {u_ahb/drain_q\[0\]$_SDFFE_PN0N_}]
  set drain1 [inst {u_ahb/drain_q\[1\]$_SDFFE_PN1N_}]
  set drain2 [inst {u_ahb/drain_q\[2\]$_SDFFE_PN1N_}]
  set tag [inst {u_ahb/req_tag$_SDFFE_PN0P_}]
  set req [inst {u_ahb/req$_SDFFE_PN0P_}]

  # Their present logic, as read from the netlist: D0 = (q2 | q1) & r & ~q0 (OA211 _439_),
  # D1 = ~((~q2 | q0 | q1) & (~q0 | ~q1) & r) (OA21 _434_ into _435_), D2 = (q2 & (q0 | q1)) | ~r
  # (AO21 _648_, ~r from _647_), and the tag's next state on _164_
  expect $drain0 D u_ahb/_179_
  expect $drain1 D u_ahb/_090_
  expect $drain2 D u_ahb/_163_
  expect $drain0 QN u_ahb/_003_
  expect $drain1 QN u_ahb/_001_
  expect $drain2 QN u_ahb/_002_
  expect $tag D u_ahb/_164_
  expect $tag QN u_ahb/_000_
  expect $req QN u_ahb/_007_
  expect [inst u_ahb/_439_] Y u_ahb/_179_
  expect [inst u_ahb/_435_] B u_ahb/_175_
  expect [inst u_ahb/_434_] Y u_ahb/_175_
  expect [inst u_ahb/_648_] Y u_ahb/_163_
  expect [inst u_ahb/_647_] A fabric_rst_n
  expect [inst u_ahb/_647_] Y u_ahb/_312_
  expect [inst u_ahb/_360_] Y ahb_req_tag
  expect [inst u_ahb/_360_] A u_ahb/_000_
  expect [inst u_ahb/u_core_sync/_3_] Y u_ahb/core_alive

  # r & a and its complement
  cell AND2x2_ASAP7_75t_R u_ahb/eco_run_and {A fabric_rst_n B u_ahb/core_alive} u_ahb/eco_run u_ahb/_439_
  cell NAND2x1_ASAP7_75t_R u_ahb/eco_run_nand {A fabric_rst_n B u_ahb/core_alive} u_ahb/eco_run_n u_ahb/_648_

  # drain_q: bits 2 and 1 load 1 while ~(r & a); bit 0 loads ~req in a fabric reset and 0 while the
  # core is not seen ready
  move [inst u_ahb/_439_] B fabric_rst_n u_ahb/eco_run
  move [inst u_ahb/_434_] B fabric_rst_n u_ahb/eco_run
  move [inst u_ahb/_648_] B u_ahb/_312_ u_ahb/eco_run_n
  cell AND2x2_ASAP7_75t_R u_ahb/eco_drain_low_and {A u_ahb/_312_ B u_ahb/_007_} u_ahb/eco_drain_low \
    {u_ahb/drain_q\[0\]$_SDFFE_PN0N_}
  cell OR2x2_ASAP7_75t_R u_ahb/eco_drain_d0_or {A u_ahb/_179_ B u_ahb/eco_drain_low} u_ahb/eco_drain_d0 \
    {u_ahb/drain_q\[0\]$_SDFFE_PN0N_}
  move $drain0 D u_ahb/_179_ u_ahb/eco_drain_d0

  # req_tag: q == 7 from the three inverted outputs, then the new next state
  cell NOR3x1_ASAP7_75t_R u_ahb/eco_drain_full_nor {A u_ahb/_003_ B u_ahb/_001_ C u_ahb/_002_} \
    u_ahb/eco_drain_full {u_ahb/req_tag$_SDFFE_PN0P_}
  cell AOI21x1_ASAP7_75t_R u_ahb/eco_tag_keep_aoi {A1 u_ahb/_312_ A2 u_ahb/eco_drain_full B u_ahb/eco_run} \
    u_ahb/eco_tag_keep {u_ahb/req_tag$_SDFFE_PN0P_}
  cell AO22x1_ASAP7_75t_R u_ahb/eco_tag_d_ao {A1 fabric_rst_n A2 u_ahb/_164_ B1 ahb_req_tag B2 u_ahb/eco_tag_keep} \
    u_ahb/eco_tag_d {u_ahb/req_tag$_SDFFE_PN0P_}
  move $tag D u_ahb/_164_ u_ahb/eco_tag_d

  # req_address: each bit's D is AO21(q, ~enable, IDLE & haddr & start), with ~enable on _259_
  # (NAND2 _551_ of IDLE and start) and start on u_ahb/net22354. The start of the ten bits takes r.
  expect [inst u_ahb/_551_] Y u_ahb/_259_
  expect [inst u_ahb/_551_] A u_ahb/_257_
  expect [inst u_ahb/_551_] B u_ahb/net22354
  cell AND2x2_ASAP7_75t_R u_ahb/eco_start_run_and {A u_ahb/net22354 B fabric_rst_n} u_ahb/eco_start_run \
    {u_ahb/req_address\[0\]$_DFFE_PP_}
  cell NAND2x1_ASAP7_75t_R u_ahb/eco_load_n_nand {A u_ahb/_257_ B u_ahb/eco_start_run} u_ahb/eco_load_n \
    {u_ahb/req_address\[0\]$_DFFE_PP_}
  for {set bit 0} {$bit < 10} {incr bit} {
    set flop [inst "u_ahb/req_address\\\[$bit\\\]\$_DFFE_PP_"]
    set d_net [[iterm $flop D] getNet]
    set mux NULL
    foreach other [$d_net getITerms] {
      if {[$other isOutputSignal]} {
        set mux [$other getInst]
      }
    }
    if {$mux eq "NULL" || [[$mux getMaster] getName] ni {AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_SL AO21x1_ASAP7_75t_L}} {
      utl::error FLW 1047 "Functional ECO: req_address\[$bit\] has no AO21 on its D."
    }
    expect $mux A1 "ahb_req_address\\\[$bit\\\]"
    set load_net [[iterm $mux B] getNet]
    set load NULL
    foreach other [$load_net getITerms] {
      if {[$other isOutputSignal]} {
        set load [$other getInst]
      }
    }
    if {$load eq "NULL" || ![string match AND3x* [[$load getMaster] getName]]} {
      utl::error FLW 1048 "Functional ECO: req_address\[$bit\] has no AND3 on its load term."
    }
    expect $load A u_ahb/_257_
    move $mux A2 u_ahb/_259_ u_ahb/eco_load_n
    move $load C u_ahb/net22354 u_ahb/eco_start_run
  }

  utl::info FLW 1049 "Functional ECO: $added cells added, $moved pins moved."
  if {$added != 9 || $moved != 25} {
    utl::error FLW 1050 "Functional ECO: expected 9 cells and 25 pins."
  }
}
