name,figure,value
biobio_sam,bench_cycles,4922
biobio_sam,bench_egress_pct,100
biobio_sam,bench_ingress_pct,100
biobio_sam,bench_request_latency_cycles,6
biobio_sam,bench_resend_latency_cycles,6
biobio_sam,cell_area_um2,17333.4
biobio_sam,core_area_um2,42512.9
biobio_sam,die_area_um2,44425.8
biobio_sam,excepted_endpoints,572
biobio_sam,exceptions,21
biobio_sam,hold_slack_ns,0.004752
biobio_sam,max_delays_ns,1
biobio_sam,period_ns,1
biobio_sam,power_mw,77.9457
biobio_sam,setup_slack_ns,0.052002
biobio_sam,synth_cells,96354
biobio_sam,timed_endpoints,124198
biobio_sam,wire_length_um,925769
