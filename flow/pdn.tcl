# Power grid for VDD and VDD_CH1 over a shared VSS

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

mtp::connect_supplies

# Domains
set_voltage_domain -name CORE -power $mtp::always_on_net -ground $mtp::ground_net
set_voltage_domain -name $mtp::region_name -region $mtp::region_name \
  -power $mtp::switched_net -ground $mtp::ground_net

# Rails, straps up to M7 and the M8 and M9 mesh in both domains
# M8 and M9 pairs repeat every 8 um, so each 16 um bump covers two straps of its own net. The region
# uses every other M8 pair: the free tracks carry VDD and VSS across it to the always-on strip east of
# it, and join the two grounds.
# M8 straps are 2.0 um wide, the deck's maximum (M8.W.5): at 1.6 um the mesh between the bumps
# took most of the drop on VSS. The cut pitches on M6 to M7 and M8 to M9 keep the via arrays inside
# the kit's via spacing rules.
# The always-on strip east of the region is narrower than the M5 and M7 pitches, so the core grid's
# vertical straps are offset to put one pair of each inside it. The M7 pair stands 1.5 um in from the
# strip's west edge, since pdngen dropped a ground strap at its edge and with it the strip's VSS on M8
# and M9. The M9 pair lies under the strip's own bumps.
set core_x0 [mtp::to_um [[[mtp::block] getCoreArea] xMin]]
set strip_x0 [expr {[mtp::to_um [lindex [mtp::region_box] 2]] + [mtp::setting MTP_WELL_GAP]}]
set strap_pitch [mtp::setting MTP_STRAP_PITCH]
set m5_offset(CORE) [expr {fmod($strip_x0 + 0.6 - $core_x0, $strap_pitch)}]
set m7_offset(CORE) [expr {fmod($strip_x0 + 1.5 - $core_x0, 2 * $strap_pitch)}]
set m9_offset(CORE) [expr {fmod($strip_x0 + 0.6 - $core_x0, 8.0)}]
set m5_offset($mtp::region_name) 0.3
set m7_offset($mtp::region_name) 1.0
set m9_offset($mtp::region_name) 2.0

# Add one more M5 pair half a pitch in from the east edges of the core and of the region
# The regular pairs end more than a pitch short of both edges, so the rows there (the always-on strip
# and the region's rows beside channel 1's macro column) were fed along their M1 and M2 rails alone,
# which cost 2 to 4 mV.
set core_x1 [mtp::to_um [[[mtp::block] getCoreArea] xMax]]
lassign [mtp::region_box] region_x0 - region_x1
set region_x0 [mtp::to_um $region_x0]
set region_x1 [mtp::to_um $region_x1]
set m5_edge(CORE) [expr {$core_x1 - $strap_pitch / 2 - $core_x0}]
set m5_edge($mtp::region_name) [expr {$region_x1 - $strap_pitch / 2 - $region_x0}]

foreach domain [list CORE $mtp::region_name] {
  set grid ${domain}_grid
  set mesh_pitch [expr {$domain eq "CORE" ? 8.0 : 16.0}]
  define_pdn_grid -name $grid -voltage_domains $domain
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset($domain)
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_edge($domain) \
    -number_of_straps 1
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.96 -pitch [expr {2 * $strap_pitch}] -offset $m7_offset($domain)
  add_pdn_stripe -grid $grid -layer M8 -width 2.0 -spacing 2.0 -pitch $mesh_pitch -offset 2.0
  add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset $m9_offset($domain)
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Macro pins run along M4; join them to the M5 straps of their own domain
foreach domain [list CORE $mtp::region_name] {
  set instances {}
  foreach macro [mtp::macros] {
    set switched [mtp::is_switched_name [$macro getName]]
    if {$switched == ($domain eq $mtp::region_name)} {
      lappend instances "^[regsub -all {[\\^$.|?*+()\[\]{}]} [$macro getName] {\\&}]\$"
    }
  }
  define_pdn_grid -name ${domain}_macros -voltage_domains $domain -macro -instances $instances \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid ${domain}_macros -layers {M4 M5}
}
