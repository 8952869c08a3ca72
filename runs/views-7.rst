views-7: ECO 1's two model items at hw_awready
==============================================

In release 1.3 ``make views-compare GRADE=eco1`` failed two of its 2 ps items, both at the input
``hw_awready``: its setup figure at SS with 40 ps edges (-3.05 ps) and with the project's port
drivers (-2.23 ps), the model reading less than the block and so being optimistic (runs/eco-1.rst).
This record traces both items on ECO 1's database the way runs/views-6.rst traced the 1.15 GHz
grade's item at FF. They have the same cause. The timing-model writer leaves out the block's paths
through the CON to SN arc of one FAx1 cell, so the item stays open as traced and the views scripts
are not changed.

Database and commands
---------------------

Every figure below comes from the working copy at commit bbe1477, on build/eco1/flow/6_final.odb as
ECO 1's metal-only change wrote it from the 1.0625 GHz grade's database. Its DEF has sha256
a302b5a59786c48763ce450e5126709b7fe1002c6dabbd442ae5ee9ed5fececd, the same DEF as in the release
1.3 run. We kept make from building either layout again with ``-o``, and checked that with
``make -n`` first:

::

   make views GRADE=eco1 THREADS=4 -o build/eco1/flow/6_final.def
   make views-compare GRADE=eco1 THREADS=4 -o build/eco1/flow/6_final.def

The comparison's report came out the same as the release 1.3 run's, line for line. It has 408
PASS lines, 4 groups without paths and these two failures:

::

   FAIL timing SS 40 ps edges, 20 fF, hw_* input setup clk_core: 10 ports, block 108.2 ps, model 108.2 ps,
        largest difference -3.05 ps at hw_awready
   FAIL timing SS port drivers, 20 fF, hw_* input setup clk_core: 10 ports, block 101.2 ps, model 101.1 ps,
        largest difference -2.23 ps at hw_awready
   FAIL views_compare: 2 failures, tolerance 2.0 ps, 4 constraint groups without paths (NONE)

The trace itself is the probe at the end of this record, saved as build/trace/hw_awready.tcl. It
runs in the block session of flow/views_compare.tcl, with the same database, parasitics and model
constraints:

::

   make GRADE=eco1 THREADS=4 -o build/eco1/flow/6_final.def --eval 'trace: views ; $(call layout_run,build/trace/hw_awready.tcl,build/trace/hw_awready_$(CORNER).log,$(VIEWS_ENV) VIEWS_CORNER=$(CORNER) VIEWS_LIBS="$(call views_libs,$(CORNER))")' trace CORNER=SS

It takes about 40 s. The probe finds the arc on the block's worst path by itself, so it needs no
instance name and can be run again on a later layout.

The block's path and the model's
--------------------------------

The figure at an input is the time the pin needs before the clock. It is the data delay less the
capture clock's latency, plus the flop's setup, so a larger figure means less slack. The block's
worst figure comes from a falling ``hw_awready`` into a rising D of
``u_dma_writer.u_window.addresses_ahead[2]``. The path goes through ``input114`` (BUFx3), an
inverter and an OR2 into three chained FAx1 carries (``_101723_``, ``_101725_``, ``_101727_``, A to
CON each), then from CON to SN of ``_101727_``, an arc from one output of the cell to the other, and
through an AND2 to the flop. Under the constraints' edges it reads:

::

   7.38   28.52   26.98  744.19 v input114/Y (BUFx3_ASAP7_75t_L)
   ...
   1.49   49.89   33.69  929.76 v _101727_/CON (FAx1_ASAP7_75t_L)
   0.59   50.51   23.01  952.77 ^ _101727_/SN (FAx1_ASAP7_75t_L)
   0.68   17.75   38.10  990.87 ^ _101728_/Y (AND2x2_ASAP7_75t_R)
         17.75    0.05  990.92 ^ u_dma_writer.u_window.addresses_ahead[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The model holds the block's worst path that avoids this arc, a rising input into
``addresses_ahead[3]``. With the arc disabled in ``_101727_`` alone, the block gives exactly the
model's figures under the constraints' edges and with 40 ps edges:

.. list-table:: Setup figure of hw_awready at SS (ps), from build/trace/hw_awready_SS.log and the comparison's tables
   :header-rows: 1

   * - Condition
     - Block, falling input into addresses_ahead[2]
     - Block, rising input into addresses_ahead[3]
     - Block without the arc
     - Model
     - Model less block
   * - Constraints' edges
     - 97.98
     - 96.31
     - 96.31
     - 96.31
     - -1.67 (PASS)
   * - 40 ps edges, 20 fF
     - 102.03
     - 98.98
     - 98.98
     - 98.98
     - -3.05 (FAIL)
   * - Port drivers, 20 fF
     - 94.24
     - 92.09
     - 92.09
     - 92.01
     - -2.23 (FAIL)

Without the arc the falling input's figure into ``addresses_ahead[2]`` drops to 89.31, 93.36 and
85.57 ps. The model's fall table holds 89.31 ps at edges of 0 ps and 93.36 ps at 40 ps, the same
figures. Under port drivers the model reads 0.08 ps below the block without the arc, which we did
not trace further.

The loss grows with the edges because the two paths move apart. From the constraints' edges to
40 ps, the falling path's data delay grows by 12.04 ps (``input114`` alone goes from 26.98 to
38.86 ps) and the capture latency by 7.99 ps, so its figure rises by 4.05 ps. The rising path into
``addresses_ahead[3]``, which the model keeps, rises by 2.67 ps. The 1.67 ps that the model misses
under the constraints' edges therefore becomes 3.05 ps.

The writer
----------

The probe writes the model again in the block session with write_timing_model, without the port
wire correction that flow/views_model.tcl adds afterwards (+0.03 ps at 40 ps for this pin). It
reads back the setup tables of ``hw_awready`` at clock and data edges of 0 and of 40 ps:

.. list-table:: Setup tables of hw_awready at SS (ps), clock / data edges of 0 / 0 and 40 / 40 ps
   :header-rows: 1

   * - Written
     - Rising input
     - Falling input
   * - Plain
     - 96.31 / 98.95
     - 89.31 / 93.33
   * - Without the setup check of addresses_ahead[3]
     - 83.72 / 86.36
     - 89.31 / 93.33
   * - Without that check and without the arc
     - 83.72 / 86.36
     - 89.31 / 93.33

With the check of ``addresses_ahead[3]`` disabled, the block gives 92.50 and 97.98 ps for a rising
and a falling input at 0 ps edges, and 95.18 and 102.03 ps at 40 ps. With the arc disabled as well
it gives 83.72 and 89.31 ps, then 86.39 and 93.36 ps, which are the writer's figures plus the port
wire correction. The writer therefore takes the block's timing without the arc whether or not the
arc is disabled.

The model written with CON to SN disabled in all 147 FAx1 cells equals the plain one, apart from
its library name, while the model written without the check of ``addresses_ahead[3]`` differs from
it. The writer does not follow this arc in any of the adders. In the block, disabling the arc in
all 147 cells moves 1 of the 1,586 setup and hold figures of the inputs, ``hw_awready``'s setup,
under each of the three conditions.

This is the fault of runs/views-6.rst. It is the same arc of the same kind of cell, the third of
three chained carries, and the same two registers (the fast grade's own netlist names the adder
``_099165_``). We compared the 35 nets of this path and of its launch and capture clocks in the
NETS sections of ECO 1's DEF and of the 1.0625 GHz grade's final DEF of the release 1.3 run. Their
connections and routes are the same, so the ECO does not touch the path.

Verdict
-------

Both items are traced to the timing-model writer, which drops the block's paths through an arc from
one output to the other of a full adder. The item stays open. The views scripts are not changed,
because nothing in them can make the writer follow the arc, and the model's tables could be mended
only from the block's own timing, which is what the comparison checks them against. No tolerance
was changed.

FF was not traced. There the comparison passes (-0.75 ps at ``hw_awready`` with 40 ps edges), and
the probe stops at its first step because the worst path under the constraints' edges takes no such
arc. The 1.0625 GHz grade's own views were not compared on the database with
spare cells in this run. The stand-alone adder netlists of runs/views-6.rst were not built again.

Probe
-----

build/trace/hw_awready.tcl:

::

   # Block session of flow/views_compare.tcl at one corner
   set views_dir $::env(VIEWS_DIR)
   set corner $::env(VIEWS_CORNER)
   set trace_dir [file dirname [info script]]
   foreach lib $::env(VIEWS_LIBS) {
     read_liberty $lib
   }
   read_db $views_dir/rsb.odb
   read_spef $views_dir/rsb_$corner.spef
   read_sdc $views_dir/rsb_func_${corner}_model.sdc
   read_spef $views_dir/rsb_$corner.spef
   set port [get_ports hw_awready]

   # Input figure as flow/views_compare.tcl takes it, and the register where its path ends
   proc figure {path_end delay} {
     set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
     set latency [$path_end target_clk_delay]
     set value [expr {($delay eq "max" ? $data - $latency : $latency - $data) + [$path_end margin] - [$path_end check_crpr]}]
     list [format %.2f [sta::time_sta_ui $value]] [get_full_name [get_property [$path_end endpoint] instance]]
   }

   proc worst {from delay} {
     set worst {}
     foreach path_end [find_timing_paths {*}$from -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
       if {![$path_end is_check] || [$path_end is_path_delay]} continue
       set candidate [figure $path_end $delay]
       if {![llength $worst] || [lindex $candidate 0] > [lindex $worst 0]} {
         set worst $candidate
       }
     }
     return $worst
   }

   proc setup_by_edge {} {
     join [lmap edge {rise fall} {string cat "$edge input " [join [worst [list -${edge}_from $::port] max] " at "]}] ", "
   }

   proc input_figures {} {
     set figures {}
     foreach input [get_ports -filter "direction == input" *] {
       if {[get_full_name $input] in {clk_core clk_ring}} continue
       foreach delay {max min} {
         set worst [worst [list -from $input] $delay]
         if {[llength $worst]} {
           dict set figures "[get_full_name $input] $delay" [lindex $worst 0]
         }
       }
     }
     return $figures
   }

   # The one arc between two outputs of a cell on the worst path; the path's pins run from its end
   set worst_path [find_timing_paths -from $port -path_delay max]
   set worst_end [lindex [figure $worst_path max] 1]
   set pins [[$worst_path path] pins]
   set arcs {}
   foreach to [lrange $pins 0 end-1] from [lrange $pins 1 end] {
     if {[get_property $from direction] eq "output" && [get_property $to direction] eq "output"} {
       lappend arcs [list [get_property $from instance] [get_property [get_property $from liberty_port] name] \
                       [get_property [get_property $to liberty_port] name]]
     }
   }
   if {[llength $arcs] != 1} {
     error "trace: [llength $arcs] arcs between outputs on the worst path from hw_awready, expected one"
   }
   lassign [lindex $arcs 0] adder arc_from arc_to
   set adder_name [get_full_name $adder]
   set adders [get_cells -filter "ref_name =~ [lindex [split [get_property $adder ref_name] _] 0]_*" *]
   puts "trace: the worst path from hw_awready into $worst_end takes $arc_from to $arc_to of $adder_name\
     ([get_property $adder ref_name], one of [llength $adders])"

   # Setup table of hw_awready in a written model at clock and data edges of 0 and of 40 ps
   proc setup_table {file} {
     set channel [open $file]
     set text [read $channel]
     close $channel
     set start [string first "timing_type : setup_rising;" $text [string first {pin("hw_awready")} $text]]
     set points {}
     foreach edge {rise fall} {
       regexp -start $start [format {%s_constraint\((\w+)\) \{\s*values\(([^;]*)\)} $edge] $text -> template values
       regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\)} $template] $text -> \
         clock_edges data_edges
       set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string trim $row \"] ,}]
       set values [lmap slew {0 40} {
         lindex $rows [lsearch -exact -real [split $clock_edges ,] $slew] [lsearch -exact -real [split $data_edges ,] $slew]
       }]
       lappend points "$edge [join $values { / }]"
     }
     join $points ", "
   }

   proc model_text {file} {
     set channel [open $file]
     regsub {library\s*\(\w+\)} [read $channel] {library()} text
     close $channel
     return $text
   }

   # Models as written, without the arc in every such cell, and without the check of the register
   # that the block's worst path reaches without the arc, then without that check and the arc
   write_timing_model -library_name plain -cell_name rsb $trace_dir/plain.lib
   set_disable_timing -from $arc_from -to $arc_to $adders
   write_timing_model -library_name no_arcs -cell_name rsb $trace_dir/no_arcs.lib
   unset_disable_timing -from $arc_from -to $arc_to $adders
   puts "trace: the model written without $arc_from to $arc_to in all [llength $adders] cells\
     [expr {[model_text $trace_dir/plain.lib] eq [model_text $trace_dir/no_arcs.lib] ? "equals" : "differs from"}] the plain one"

   set_disable_timing -from $arc_from -to $arc_to $adder
   set other [lindex [worst [list -from $port] max] 1]
   unset_disable_timing -from $arc_from -to $arc_to $adder
   set_disable_timing -from CLK -to D [get_cells $other]
   write_timing_model -library_name no_check -cell_name rsb $trace_dir/no_check.lib
   set_disable_timing -from $arc_from -to $arc_to $adder
   write_timing_model -library_name no_check_no_arc -cell_name rsb $trace_dir/no_check_no_arc.lib
   unset_disable_timing -from $arc_from -to $arc_to $adder
   unset_disable_timing -from CLK -to D [get_cells $other]
   puts "trace: model setup tables at clock / data edges of 0 / 0 and 40 / 40 ps"
   foreach {name file} [list "as written" plain.lib "without the check of $other" no_check.lib \
                          "without that check and the arc" no_check_no_arc.lib] {
     puts "trace:   $name: [setup_table $trace_dir/$file]"
   }

   # Block under the comparison's three conditions
   foreach condition {constraints edges drivers} {
     if {$condition eq "edges"} {
       set_input_transition 40 [all_inputs]
       set_load -pin_load 20 [all_outputs]
       read_spef $views_dir/rsb_$corner.spef
     } elseif {$condition eq "drivers"} {
       set channel [open $views_dir/rsb_func_$corner.sdc]
       foreach line [split [read $channel] "\n"] {
         if {[string match "set_driving_cell *" $line]} {
           eval $line
         }
       }
       close $channel
     }
     puts "trace: block $corner $condition: [setup_by_edge]"
     set_disable_timing -from $arc_from -to $arc_to $adder
     puts "trace: block $corner $condition without $arc_from to $arc_to of $adder_name: [setup_by_edge]"
     set_disable_timing -from CLK -to D [get_cells $other]
     puts "trace: block $corner $condition without the arc and the check of $other: [setup_by_edge]"
     unset_disable_timing -from $arc_from -to $arc_to $adder
     puts "trace: block $corner $condition without the check of $other: [setup_by_edge]"
     unset_disable_timing -from CLK -to D [get_cells $other]

     set figures [input_figures]
     set_disable_timing -from $arc_from -to $arc_to $adders
     set moved {}
     dict for {key value} [input_figures] {
       if {[dict get $figures $key] != $value} {
         lappend moved "$key [dict get $figures $key] to $value"
       }
     }
     unset_disable_timing -from $arc_from -to $arc_to $adders
     puts "trace: block $corner $condition without the arc in all [llength $adders] cells:\
       [llength $moved] of [dict size $figures] input figures move ([join $moved {, }])"
     if {$condition ne "drivers"} {
       report_checks -from $port -to [get_pins $worst_end/D] -path_delay max -format full_clock_expanded \
         -fields {slew cap} -digits 2
     }
   }
