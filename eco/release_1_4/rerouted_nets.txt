_015783_
eco12_reset_unowned
eco12_running_or_owned
