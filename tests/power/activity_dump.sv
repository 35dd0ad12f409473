module activity_dump;

  string file_name;

  initial begin
    file_name = "activity.vcd";
    void'($value$plusargs("activity_vcd=%s", file_name));
    $dumpfile(file_name);

    // depth 2 reaches the pins of the scope's cells, where the timer takes activity
    $dumpvars(2, `ACTIVITY_SCOPE);
  end

endmodule
