name,figure,value
deser_engine,bench_axi_writes_per_cycle,0.9424
deser_engine,bench_axi_writes_per_item,0.2577
deser_engine,bench_cycles,7007
deser_engine,bench_long_message_others_retired_per_cycle,0.8034
deser_engine,bench_payload_gbps,349.7
deser_engine,bench_random_order_retired_per_cycle,0.3578
deser_engine,bench_retired_per_cycle,0.9092
deser_engine,bench_short_strings_retired_per_cycle,0.7373
deser_engine,bench_small_objects_retired_per_cycle,0.1933
deser_engine,bench_window_end_ns,6981.9
deser_engine,bench_window_start_ns,2654.2
deser_engine,cell_area_um2,13269.1
deser_engine,core_area_um2,26888.9
deser_engine,die_area_um2,27611.8
deser_engine,excepted_endpoints,0
deser_engine,exceptions,4
deser_engine,hold_slack_ns,0.001068
deser_engine,period_ns,1.176
deser_engine,power_mw,48.7567
deser_engine,setup_slack_ns,0.001955
deser_engine,synth_cells,77717
deser_engine,timed_endpoints,66204
deser_engine,wire_length_um,791410
hessonite_deser,bench_axi_writes_per_cycle,0.9376
hessonite_deser,bench_axi_writes_per_item,0.257
hessonite_deser,bench_cycles,7007
hessonite_deser,bench_long_message_others_retired_per_cycle,0.7974
hessonite_deser,bench_payload_gbps,349
hessonite_deser,bench_random_order_retired_per_cycle,0.3739
hessonite_deser,bench_retired_per_cycle,0.908
hessonite_deser,bench_short_strings_retired_per_cycle,0.7411
hessonite_deser,bench_small_objects_retired_per_cycle,0.2029
hessonite_deser,bench_window_end_ns,6936
hessonite_deser,bench_window_start_ns,2623.7
hessonite_deser,cell_area_um2,8120.6
hessonite_deser,core_area_um2,214768
hessonite_deser,die_area_um2,218793
hessonite_deser,excepted_endpoints,978
hessonite_deser,exceptions,29
hessonite_deser,hold_slack_ns,-0.019688
hessonite_deser,period_ns,1.176
hessonite_deser,power_mw,272.6
hessonite_deser,setup_slack_ns,-0.038628
hessonite_deser,synth_cells,34846
hessonite_deser,timed_endpoints,48828
hessonite_deser,wire_length_um,1.05779e+06
