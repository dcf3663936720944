release-1.4-broken-table-write.patch test=smoke,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=coalesce,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=collide,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=missfull,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=window,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=contexts,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=returns,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=mreset,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=freset,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=rreset,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=resets_min,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=workload,fclk_period_ns=0.8333,rclk_period_ns=10.0
release-1.4-broken-group-flush.patch test=smoke,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=coalesce,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=collide,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=missfull,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=window,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=contexts,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=returns,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=mreset,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=freset,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=rreset,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=resets_min,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=workload,fclk_period_ns=0.8333,rclk_period_ns=10.0
release-1.4-broken-group-flush-bench.patch test=freset,fclk_period_ns=0.8333,rclk_period_ns=10.0 test=resets_min,fclk_period_ns=0.8333,rclk_period_ns=10.0
